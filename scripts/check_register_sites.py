"""Hold each scripted register to the site the placement script gave it."""

import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from place_registers import plain, scripted_registers  # noqa: E402


def centres(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for group in scripted_registers(block).values():
        for name, inst in group.items():
            box = inst.getBBox()
            found[name] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return found, block.getDbUnitsPerMicron()


def main():
    sites_db, placed_db = sys.argv[1], sys.argv[2]
    limit = float(os.environ.get("REGISTER_SITE_LIMIT", "2.0"))
    sites, dbu = centres(sites_db)
    placed, _ = centres(placed_db)
    if not sites:
        sys.exit("FAIL: no scripted registers in the placement script's database")
    failures = []
    worst = 0.0
    for name, (x, y) in sorted(sites.items()):
        if name not in placed:
            failures.append(f"{name}: missing after placement")
            continue
        px, py = placed[name]
        distance = math.hypot(px - x, py - y) / dbu
        worst = max(worst, distance)
        if distance > limit:
            failures.append(f"{name}: {distance:.2f} um from its site")
    for line in failures[:20]:
        print(line)
    print(f"{len(sites)} scripted registers, worst {worst:.2f} um from site, limit {limit} um, {len(failures)} over")
    if failures:
        sys.exit("FAIL: scripted registers left their sites")
    print("PASS")


if __name__ == "__main__":
    main()
