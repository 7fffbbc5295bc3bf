import argparse
import collections
import csv
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, plain  # noqa: E402

VT = "_ASAP7_75t_L"
MIX = {"INVx1": 3, "INVx4": 1, "BUFx2": 1, "BUFx4": 1, "NAND2x1": 3, "NOR2x1": 3, "NAND3x1": 2, "NOR3x1": 2,
       "AOI22x1": 2, "OAI22x1": 2, "XOR2x1": 1, "AO22x1": 1, "TIEHIx1": 1, "TIELOx1": 1, "SDFHx1": 1}
TIES = {"TIEHIx1": "high", "TIELOx1": "low"}
TIED_HIGH = ("NAND2x1", "NAND3x1", "AOI22x1")
SPARE = re.compile(r"spare_(\d+)_([A-Za-z0-9]+)_(\d+)")
CLOCK = "clk"
SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED")
NOT_COUNTED = ("CORE_SPACER", "CORE_WELLTAP")
SHOWN = 20


def base(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master.getName())


def pin(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def signal_iterms(inst, output):
    return [i for i in inst.getITerms() if (i.isOutputSignal() if output else i.isInputSignal())]


def is_clock_pin(iterm):
    return iterm.getMTerm().getSigType() == "CLOCK"


def verdict(report, failures, summary):
    for line in failures[:SHOWN]:
        report.check(False, line)
    if len(failures) > SHOWN:
        report.check(False, f"{len(failures) - SHOWN} more like the above")
    if not failures:
        report.check(True, summary)
    return not failures


class Used:
    """Spares in use, by name with their edit-list labels, and the dead gates whose inputs are on tie nets."""

    def __init__(self, spares=None, dead=(), source=None):
        self.spares = spares or {}
        self.dead = set(dead)
        self.source = source


def read_used(path):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
    from map_spares import EditError, read_report
    try:
        sections = read_report(path)
    except EditError as error:
        sys.exit(f"FAIL: {error}")
    return Used({row["spare"]: row["label"] for row in sections["cells"]},
                [row["instance"] for row in sections["dead"]], path)


def tie_ids(group):
    return {net.getId() for net in (group.tie_net(level) for level in TIES.values()) if net is not None}


def is_free(inst, group, ties=None):
    """True while every input but the clock is on a tie net of the group and every output is open."""
    ties = tie_ids(group) if ties is None else ties
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None:
            return False
        if iterm.isInputSignal() and not is_clock_pin(iterm) and (net is None or net.getId() not in ties):
            return False
    return True


class Group:
    def __init__(self, number):
        self.number = number
        self.cells = []

    def box(self):
        boxes = [inst.getBBox() for inst in self.cells]
        return odb.Rect(min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                        max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))

    def center(self):
        return center(self.box())

    def mix(self):
        return collections.Counter(base(inst.getMaster()) for inst in self.cells)

    def tie(self, level):
        outputs = [i for inst in self.cells if TIES.get(base(inst.getMaster())) == level
                   for i in signal_iterms(inst, True)]
        return outputs[0] if len(outputs) == 1 else None

    def tie_net(self, level):
        tie = self.tie(level)
        return tie.getNet() if tie else None


def find_groups(block):
    groups, strays = {}, []
    for inst in block.getInsts():
        name = plain(inst.getName())
        if not name.startswith("spare_"):
            continue
        match = SPARE.fullmatch(name)
        if not match:
            strays.append(name)
            continue
        number = int(match.group(1))
        groups.setdefault(number, Group(number)).cells.append(inst)
    return [groups[g] for g in sorted(groups)], strays


def check_mix(report, groups, strays):
    failures = [f"{name}: not named spare_G_CELL_K" for name in strays]
    for group in groups:
        for inst in group.cells:
            named = SPARE.fullmatch(plain(inst.getName())).group(2)
            if inst.getMaster().getName() != named + VT:
                failures.append(f"{plain(inst.getName())}: master {inst.getMaster().getName()}, not {named + VT}")
        found = collections.Counter(inst.getMaster().getName() for inst in group.cells)
        wanted = {cell + VT: count for cell, count in MIX.items()}
        for master in sorted(set(found) | set(wanted)):
            if found[master] != wanted.get(master, 0):
                failures.append(f"group {group.number}: {master} {found[master]}, not {wanted.get(master, 0)}")
    cells = sum(MIX.values())
    return verdict(report, failures, f"mix: every one of {len(groups)} groups holds the {cells} cells of the table, "
                                     f"all {VT[1:]}")


def check_used(report, groups, used):
    found = {plain(inst.getName()): (group, inst) for group in groups for inst in group.cells}
    failures = []
    for name, label in sorted(used.spares.items()):
        if name not in found:
            failures.append(f"{name}: used for {label}, not a spare cell")
            continue
        group, inst = found[name]
        print(f"used  {name} for {label}")
        if is_free(inst, group):
            failures.append(f"{name}: used for {label}, but all its inputs are tied and its outputs open")
    groups_used = len({found[name][0].number for name in used.spares if name in found})
    return verdict(report, failures, f"used: {len(used.spares)} spares of {groups_used} groups in use as "
                                     f"{used.source} lists them")


def check_ties(report, groups, used=None):
    used = used or Used()
    tie_nets = {}
    for group in groups:
        for level in TIES.values():
            net = group.tie_net(level)
            if net is not None:
                tie_nets[net.getId()] = (group.number, level)

    # a spare input on another group's tie net is reported once, as that input's failure
    spares = {inst.getId() for group in groups for inst in group.cells}
    failures, inputs, skipped = [], 0, 0
    for group in groups:
        for level in TIES.values():
            tie, net = group.tie(level), group.tie_net(level)
            name = f"spare_{group.number}_{level}"
            if net is None:
                cell = next(cell for cell, tied in TIES.items() if tied == level)
                failures.append(f"group {group.number}: no tie-{level} net (no single {cell} with its output on a net)")
                continue
            if plain(net.getName()) != name:
                failures.append(f"group {group.number}: tie-{level} net named {plain(net.getName())}, not {name}")
            for bterm in net.getBTerms():
                failures.append(f"{name}: reaches port {plain(bterm.getName())}")
            for iterm in net.getITerms():
                if iterm.isOutputSignal() and iterm.getId() != tie.getId():
                    failures.append(f"{name}: driven also by {pin(iterm)}")
                elif not iterm.isOutputSignal() and iterm.getInst().getId() not in spares \
                        and plain(iterm.getInst().getName()) not in used.dead:
                    failures.append(f"{name}: carries {pin(iterm)}, not a spare input of group {group.number}")

        for inst in group.cells:
            level = "high" if base(inst.getMaster()) in TIED_HIGH else "low"
            want = group.tie_net(level)
            for iterm in signal_iterms(inst, False):
                if is_clock_pin(iterm) or want is None:
                    continue
                if plain(inst.getName()) in used.spares:
                    skipped += 1
                    continue
                inputs += 1
                net = iterm.getNet()
                if net is None:
                    failures.append(f"{pin(iterm)}: unconnected, not tied {level}")
                elif net.getId() != want.getId():
                    owner = tie_nets.get(net.getId())
                    where = f"the tie-{owner[1]} net of group {owner[0]}" if owner else "not a spare tie net"
                    failures.append(f"{pin(iterm)}: on {plain(net.getName())} ({where}), "
                                    f"not the tie-{level} net of group {group.number}")
    summary = (f"ties: all {inputs:,} inputs but CLK on the tie net of their own group, {', '.join(TIED_HIGH)} "
               f"high, the rest low, no other pin on a tie net")
    if used.spares or used.dead:
        summary = (f"ties: all {inputs:,} inputs of free spares but CLK on the tie net of their own group, "
                   f"{', '.join(TIED_HIGH)} high, the rest low, no pin on a tie net but those of spares and of "
                   f"the dead gates ({len(used.dead)}), {skipped} inputs of used spares not held to the rule")
    return verdict(report, failures, summary)


def clock_source(net):
    """None when the net traces back to the clock port through buffers and inverters, else what stops it."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if any(plain(b.getName()) == CLOCK and b.getIoType() == "INPUT" for b in net.getBTerms()):
            return None
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return f"net {plain(net.getName())} with {len(drivers)} drivers and no port {CLOCK}"
        driver = drivers[0].getInst()
        inputs = signal_iterms(driver, False)
        # in this kit the cells with one signal input and one signal output are the buffers and inverters
        if len(inputs) != 1 or len(signal_iterms(driver, True)) != 1:
            return f"{plain(driver.getName())} ({driver.getMaster().getName()}), not a buffer or inverter"
        net = inputs[0].getNet()
    return "an unconnected pin" if net is None else f"a loop at {plain(net.getName())}"


def check_clocks(report, groups):
    failures, clocks = [], 0
    for group in groups:
        for inst in group.cells:
            for iterm in signal_iterms(inst, False):
                if not is_clock_pin(iterm):
                    continue
                clocks += 1
                stop = clock_source(iterm.getNet())
                if stop:
                    failures.append(f"{pin(iterm)}: not on the {CLOCK} tree, traced back to {stop}")
    if not clocks:
        failures.append("no spare flop clock pin")
    return verdict(report, failures, f"clocks: all {clocks} spare flop clock pins trace back through buffers "
                                     f"and inverters to port {CLOCK}")


def check_outputs(report, groups, used=None):
    used = used or Used()
    failures, outputs = [], 0
    for group in groups:
        for inst in group.cells:
            if base(inst.getMaster()) in TIES or plain(inst.getName()) in used.spares:
                continue
            for iterm in signal_iterms(inst, True):
                outputs += 1
                net = iterm.getNet()
                if net is None:
                    continue
                others = [pin(i) for i in net.getITerms() if i.getId() != iterm.getId()]
                others += [f"port {plain(b.getName())}" for b in net.getBTerms()]
                if others:
                    failures.append(f"{pin(iterm)}: drives {plain(net.getName())} with {len(others)} other pins "
                                    f"({', '.join(others[:3])}{', ...' if len(others) > 3 else ''})")
    kept = " free" if used.spares else ""
    return verdict(report, failures, f"outputs: all {outputs:,}{kept} spare outputs unconnected (tie cells aside)")


def check_supplies(report, groups):
    failures = []
    for group in groups:
        for inst in group.cells:
            for iterm in inst.getITerms():
                want = SUPPLIES.get(iterm.getMTerm().getSigType())
                net = iterm.getNet()
                if want and (net is None or plain(net.getName()) != want):
                    failures.append(f"{pin(iterm)}: on {plain(net.getName()) if net else 'no net'}, not {want}")
    return verdict(report, failures, "supplies: every spare supply pin on " + " or ".join(SUPPLIES.values()))


def by_kind(counts):
    return ", ".join(f"{count:,} {kind}" for kind, count in sorted(counts.items())) or "none"


def check_placement(report, block, groups):
    core = block.getCoreArea()
    failures, status = [], collections.Counter()
    for group in groups:
        for inst in group.cells:
            box = inst.getBBox()
            status[inst.getPlacementStatus()] += 1
            if inst.getPlacementStatus() not in PLACED:
                failures.append(f"{plain(inst.getName())}: {inst.getPlacementStatus()}, not placed")
            elif not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                      and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
                failures.append(f"{plain(inst.getName())}: outside the core")
    return verdict(report, failures, f"placement: every spare cell placed inside the core ({by_kind(status)})")


def site_centers(row):
    site, (x, y) = row.getSite(), row.getOrigin()
    steps = row.getSpacing() * numpy.arange(row.getSiteCount(), dtype=numpy.float64)
    xs = numpy.full(len(steps), x + site.getWidth() / 2)
    ys = numpy.full(len(steps), y + site.getHeight() / 2)
    if row.getDirection() == "HORIZONTAL":
        return xs + steps, ys
    return xs, ys + steps


def check_distance(report, block, groups, limit):
    dbu = block.getDbUnitsPerMicron()
    centers = numpy.array([group.center() for group in groups], dtype=numpy.float64).reshape(-1, 2)
    reach = (limit * dbu) ** 2
    sites = far = 0
    worst = None
    for row in block.getRows():
        xs, ys = site_centers(row)
        squares = (xs[:, None] - centers[None, :, 0]) ** 2 + (ys[:, None] - centers[None, :, 1]) ** 2
        nearest = squares.argmin(axis=1)
        distance = squares[numpy.arange(len(xs)), nearest]
        sites += len(xs)
        far += int((distance > reach).sum())
        k = int(distance.argmax())
        if worst is None or distance[k] > worst[0]:
            worst = (float(distance[k]), row.getName(), k, xs[k], ys[k], groups[int(nearest[k])].number)
    if worst is None:
        report.check(False, "site distance: no rows")
        return False, None
    square, row, k, x, y, number = worst
    where = (f"worst {square ** 0.5 / dbu:.3f} um from group {number} at ({x / dbu:.3f}, {y / dbu:.3f}) um, "
             f"{row} site {k}")
    report.check(far == 0, f"site distance: {far:,} of {sites:,} row sites more than {limit:g} um from every "
                           f"group center, {where}")
    return far == 0, where


def placed_cells(block):
    counted, skipped = collections.Counter(), collections.Counter()
    for inst in block.getInsts():
        kind = "macros" if inst.getMaster().isBlock() else inst.getMaster().getType()
        if kind == "macros" or kind in NOT_COUNTED or kind.startswith("ENDCAP"):
            skipped[kind] += 1
        else:
            counted[kind] += 1
    return counted, skipped


def check_share(report, block, groups, low, high):
    counted, skipped = placed_cells(block)
    cells = sum(counted.values())
    spares = sum(len(group.cells) for group in groups)
    share = 100 * spares / cells if cells else 0
    ok = low <= share <= high
    report.check(ok, f"share: {spares:,} spares of {cells:,} placed cells, {share:.2f}%, from {low:g} to {high:g}% "
                     f"(counted {by_kind(counted)}; not counted {by_kind(skipped)})")
    return ok, share


def mix_columns(groups):
    extra = sorted({cell for group in groups for cell in group.mix()} - set(MIX))
    return list(MIX) + extra


def um(value, dbu):
    return f"{value / dbu:.3f}"


def free_and_used(group, used):
    names = [plain(inst.getName()) for inst in group.cells if base(inst.getMaster()) not in TIES]
    taken = sorted(name for name in names if name in used.spares)
    return len(names) - len(taken), taken


def write_table(path, database, block, groups, used=None):
    used = used or Used()
    dbu = block.getDbUnitsPerMicron()
    cells = mix_columns(groups)
    extra = ["free", "used"] if used.spares else []
    with open(path, "w", newline="") as out:
        out.write(f"# generated by scripts/check_spares.py from {database}")
        out.write(f", spares in use as {used.source} lists them\n" if used.spares else "\n")
        writer = csv.writer(out)
        writer.writerow(["group", "x_um", "y_um", "xmin_um", "ymin_um", "xmax_um", "ymax_um"] + cells + extra)
        for group in groups:
            mix = group.mix()
            box = group.box()
            corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            free, taken = free_and_used(group, used)
            writer.writerow([group.number] + [um(v, dbu) for v in group.center() + corners]
                            + [mix[cell] for cell in cells] + ([free, " ".join(taken)] if extra else []))


def write_rst(path, database, block, groups, used=None):
    used = used or Used()
    dbu = block.getDbUnitsPerMicron()
    same = len({tuple(sorted(group.mix().items())) for group in groups}) == 1
    cells = [] if same else mix_columns(groups)
    extra = ["Free", "Used"] if used.spares else []
    source = f"{database}, spares in use as {used.source} lists them" if used.spares else database
    lines = [f".. generated by scripts/check_spares.py from {source}", ""]
    if same:
        mix = groups[0].mix()
        listed = ", ".join(f"{mix[cell]} {cell}" for cell in mix_columns(groups) if mix[cell])
        lines += [f"Each of the {len(groups)} groups holds {sum(mix.values())} cells, all {VT[1:]}: {listed}. "
                  f"x and y are the center of the bounding box of the group's cells.", ""]
    if used.spares:
        left = collections.Counter(base(inst.getMaster()) for group in groups for inst in group.cells
                                   if base(inst.getMaster()) not in TIES and plain(inst.getName()) not in used.spares)
        listed = ", ".join(f"{left[cell]} {cell}" for cell in mix_columns(groups) if cell not in TIES)
        lines += [f"{len(used.spares)} spares are in use. Free counts the gates and flops of a group that are "
                  f"still free, and Used names the spares in use with the cell each one carries. "
                  f"Free over all groups: {listed}.", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    rows = [["Group", "x (um)", "y (um)"] + cells + extra]
    for group in groups:
        mix = group.mix()
        free, taken = free_and_used(group, used)
        named = ", ".join(f"{SPARE.fullmatch(name).group(2)}_{SPARE.fullmatch(name).group(3)} "
                          f"({used.spares[name]})" for name in taken) or "none"
        rows.append([str(group.number)] + [um(v, dbu) for v in group.center()] + [str(mix[c]) for c in cells]
                    + ([str(free), named] if extra else []))
    for values in rows:
        lines.append(f"   * - {values[0]}")
        lines += [f"     - {value}" for value in values[1:]]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--distance", type=float, default=15.0, help="farthest row site from a group center, um")
    parser.add_argument("--share-min", type=float, default=1.5, help="fewest spares, percent of placed cells")
    parser.add_argument("--share-max", type=float, default=2.0, help="most spares, percent of placed cells")
    parser.add_argument("--table", help="CSV file for the group table")
    parser.add_argument("--rst", help="reStructuredText file for the group table")
    parser.add_argument("--source", help="how the tables name the database, such as its run; the path by default")
    parser.add_argument("--used", help="mapping report of a metal-only ECO, whose spares and dead gates are in use")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        sys.exit(f"FAIL: no database {args.database}")

    # a file that is not a database aborts openroad inside read_db, which still exits non-zero
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"FAIL: {args.database} holds no block")
    groups, strays = find_groups(block)
    if not groups:
        sys.exit(f"FAIL: no spare cells named spare_G_CELL_K in {args.database}")

    used = read_used(args.used) if args.used else Used()
    report = Report()
    passed = {"used": check_used(report, groups, used)} if args.used else {}
    passed.update({
        "mix": check_mix(report, groups, strays),
        "ties": check_ties(report, groups, used),
        "clocks": check_clocks(report, groups),
        "outputs": check_outputs(report, groups, used),
        "supplies": check_supplies(report, groups),
        "placement": check_placement(report, block, groups),
    })
    passed["site distance"], where = check_distance(report, block, groups, args.distance)
    passed["share"], share = check_share(report, block, groups, args.share_min, args.share_max)

    source = args.source or args.database
    if args.table:
        write_table(args.table, source, block, groups, used)
    if args.rst:
        write_rst(args.rst, source, block, groups, used)
    spares = sum(len(group.cells) for group in groups)
    print(f"{len(groups)} groups, {spares:,} spare cells, {share:.2f}% of placed cells, {where or 'no row sites'}")
    failed = [name for name, ok in passed.items() if not ok]
    if failed:
        sys.exit(f"FAIL: spare cells fail {len(failed)} of {len(passed)} checks ({', '.join(failed)})")
    print("PASS")


if __name__ == "__main__":
    main()
