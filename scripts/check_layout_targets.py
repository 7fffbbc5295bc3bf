"""Hold a database to the SLVT share, the core outline and the utilization ceiling."""

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report  # noqa: E402

FILL = "CORE_SPACER"
TAP = "CORE_WELLTAP"


def setting(name):
    return float(os.environ[name]) if name in os.environ else None


def check_slvt(report, block, ceiling):
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.getMaster().getType() not in (FILL, TAP)]
    slvt = sum(i.getMaster().getName().endswith("_ASAP7_75t_SL") for i in cells)
    share = 100 * slvt / len(cells) if cells else 100
    report.check(bool(cells) and share <= ceiling,
                 f"SLVT {share:.1f}% of standard cells ({slvt:,} of {len(cells):,}; fill, tap cells and macros "
                 f"not counted), at most {ceiling:g}%")


def check_outline(report, block, target):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    width, height = core.dx() / dbu, core.dy() / dbu
    ratio = width / height if height else 0
    report.check(abs(ratio / target - 1) <= 0.01 and width > height,
                 f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1 with the long side "
                 f"{'east-west' if width > height else 'north-south'} (target {target:g}:1 east-west, within 1%)")


def check_utilization(report, block, start, ceiling):
    dbu = block.getDbUnitsPerMicron()
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            areas["macros"] += area
        elif master.getType() == TAP:
            areas["taps"] += area
        elif master.getType() != FILL:
            areas["cells"] += area
    core = block.getCoreArea()
    utilization = 100 * sum(areas.values()) / (core.dx() * core.dy() / dbu / dbu)
    parts = ", ".join(f"{name} {area:,.0f} um2" for name, area in areas.items())
    report.check(utilization <= ceiling,
                 f"utilization {utilization:.1f}% ({parts}), started at {start:g}%, at most {ceiling:g}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--ceiling", type=float, required=True, help="utilization ceiling, percent")
    parser.add_argument("--start", type=float, default=setting("CORE_UTILIZATION"))
    parser.add_argument("--aspect", type=float, default=setting("ASPECT_RATIO"))
    parser.add_argument("--slvt-max", type=float, default=setting("SLVT_MAX_PCT"))
    args = parser.parse_args()
    unset = [name for name in ("start", "aspect", "slvt_max") if getattr(args, name) is None]
    if unset:
        sys.exit(f"FAIL: no value for {', '.join(unset)} (flow settings not in the environment)")
    if not os.path.isfile(args.database):
        sys.exit(f"FAIL: no database {args.database}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"FAIL: {args.database} holds no block")
    report = Report()
    check_slvt(report, block, args.slvt_max)
    check_outline(report, block, args.aspect)
    check_utilization(report, block, args.start, args.ceiling)
    if report.failures:
        sys.exit(f"FAIL: {len(report.failures)} layout targets missed")
    print("PASS")


if __name__ == "__main__":
    main()
