"""Hold a placed database and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

import odb

EDGES = {
    "north": ["host_in_valid", "host_in_ready", "host_in_data[*]", "host_out_valid", "host_out_ready",
              "host_out_data[*]", "mc_*"],
    "south": ["s_axi_*", "axi_clk_en", "rst_n", "clk", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]"],
    "west": ["l2_in[*]"],
    "east": ["l2_out[*]"],
}
M4_OFFSET, M4_PITCH = 12, 48


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            self.failures.append(message)


def plain(name):
    return name.replace("\\", "")


def env(name):
    return os.environ[name]


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def next_links(net):
    """Scan flops and ports reached from a net through buffers only."""
    flops, ports, seen, todo = [], [], set(), [net]
    while todo:
        net = todo.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(plain(bterm.getName()))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and inst.getMaster().getName().startswith("SDFH"):
                flops.append(inst)
            elif is_buffer(inst) and iterm.isInputSignal():
                todo.append(output_net(inst, "Y"))
    return flops, ports


def drivers_back(net):
    """The port name at the root of a buffered net, if any."""
    for _ in range(20):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return plain(bterm.getName())
        source = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and is_buffer(iterm.getInst()):
                source = iterm.getInst().findITerm("A").getNet()
        net = source
    return None


def check_outline(report, block, dbu):
    core = block.getCoreArea()
    width, height = core.dx() / dbu, core.dy() / dbu
    ratio = width / height
    target = float(env("ASPECT_RATIO"))
    report.check(abs(ratio - target) < 0.01 and width > height,
                 f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1, long side east-west (target {target}:1)")
    unplaced = [plain(i.getName()) for i in block.getInsts() if not i.isPlaced()]
    report.check(not unplaced, f"{len(unplaced)} unplaced instances" + (f": {unplaced[:5]}" if unplaced else ""))
    cells = macros = 0.0
    for inst in block.getInsts():
        box = inst.getBBox()
        area = box.getDX() * box.getDY() / dbu / dbu
        if inst.getMaster().isBlock():
            macros += area
        elif inst.getMaster().getType() != "CORE_WELLTAP":
            cells += area
    utilization = 100 * (cells + macros) / (width * height)
    start = float(env("CORE_UTILIZATION"))
    report.check(start - 1 <= utilization <= float(env("PLACED_UTILIZATION_MAX")),
                 f"utilization {utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2; "
                 f"started at {start}%, at most {env('PLACED_UTILIZATION_MAX')}% placed)")


def check_macros(report, block, dbu, global_placement):
    core = block.getCoreArea()
    macros = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getBBox().xMin())
    report.check(len(macros) == 8, f"{len(macros)} bank macros")
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        name = plain(inst.getName())
        want = "MY" if index % 2 == 0 else "R0"
        report.check(inst.getOrient() == want, f"{name} orientation {inst.getOrient()} (pair side wants {want})")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed")
        report.check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                     and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"{name} inside the core")
        pin = inst.findITerm("rdata_out[0]").getBBox()
        centre = (pin.yMin() + pin.yMax()) // 2
        report.check((centre - M4_OFFSET) % M4_PITCH == 0, f"{name} pins on M4 tracks")
        for other in macros[index + 1:]:
            theirs = other.getBBox()
            clear = box.xMax() <= theirs.xMin() or theirs.xMax() <= box.xMin() \
                or box.yMax() <= theirs.yMin() or theirs.yMax() <= box.yMin()
            report.check(clear, f"{name} clear of {plain(other.getName())}")
    for left, right in zip(macros[0::2], macros[1::2]):
        gap = (left.getBBox().xMax(), right.getBBox().xMin())
        soft = [b for b in block.getBlockages() if b.isSoft()
                and b.getBBox().xMin() <= gap[0] and b.getBBox().xMax() >= gap[1]]
        report.check(len(soft) == 1, f"channel {gap[0] / dbu:.2f}-{gap[1] / dbu:.2f} um kept for registers and hold buffers")
    movable = set()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            mbox = macro.getBBox()
            if box.xMin() < mbox.xMax() and mbox.xMin() < box.xMax() and box.yMin() < mbox.yMax() and mbox.yMin() < box.yMax():
                if global_placement and not inst.isFixed():
                    movable.add(inst.getId())
                else:
                    report.check(False, f"{plain(inst.getName())} overlaps {plain(macro.getName())}")
    if global_placement:
        print(f"note  {len(movable)} movable cells over the banks, left to legalization")


def check_pins(report, block, dbu):
    die = block.getDieArea()
    for edge, patterns in EDGES.items():
        wrong = []
        for bterm in block.getBTerms():
            name = plain(bterm.getName())
            if not any(fnmatch.fnmatchcase(name, p) for p in patterns):
                continue
            box = bterm.getBBox()
            side = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                    "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[edge]
            if not side:
                wrong.append(name)
        report.check(not wrong, f"{edge} pins on the {edge} edge" + (f": {wrong[:5]}" if wrong else ""))
    offset = []
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        found = re.match(r"l2_in\[(\d+)\]$", name)
        if not found:
            continue
        out = block.findBTerm(f"l2_out[{found.group(1)}]")
        a, b = bterm.getBBox(), out.getBBox()
        layers = {p.getBoxes()[0].getTechLayer().getName() for t in (bterm, out) for p in t.getBPins()}
        if a.yMin() != b.yMin() or layers != {"M4"}:
            offset.append(name)
    report.check(not offset, "l2_in[i] and l2_out[i] level on M4" + (f": {offset[:5]}" if offset else ""))


def check_chains(report, block):
    chains = int(env("SCAN_CHAINS"))
    excluded = env("SCAN_EXCLUDE").split()
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    reached, lengths = set(), []
    for chain in range(chains):
        start = block.findBTerm(f"scan_in[{chain}]")
        net, length, ends = start.getNet() if start else None, 0, None
        last = None
        while net is not None and length <= len(flops):
            nexts, ports = next_links(net)
            if f"scan_out[{chain}]" in ports:
                ends = last
                break
            if len(nexts) != 1:
                break
            last = nexts[0]
            reached.add(last.getId())
            length += 1
            net = output_net(last, "QN")
        ok = ends is not None and not any(fnmatch.fnmatchcase(plain(ends.getName()), p) for p in excluded)
        report.check(ok, f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]"
                     + (f", ends on {plain(ends.getName())}" if ends else ""))
        lengths.append(length)
    report.check(len(reached) == len(flops) and flops, f"{len(reached)} of {len(flops)} scan flops on a chain")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    stray = [plain(i.getName()) for i in flops if any(fnmatch.fnmatchcase(plain(i.getName()), p) for p in excluded)]
    report.check(not stray, "synchronizers left out of scan" + (f": {stray[:5]}" if stray else ""))
    enables = [i for i in block.getInsts() if i.getMaster().getName().startswith(("SDFH", "ICG"))]
    loose = [plain(i.getName()) for i in enables if drivers_back(i.findITerm("SE").getNet()) != "scan_en"]
    report.check(not loose, f"{len(enables) - len(loose)} of {len(enables)} SE pins on scan_en"
                 + (f": {loose[:5]}" if loose else ""))


def check_layers(report, block, dbu):
    report.check(env("MAX_ROUTING_LAYER") == "M7" and env("MIN_ROUTING_LAYER") == "M2",
                 f"signal routing {env('MIN_ROUTING_LAYER')} to {env('MAX_ROUTING_LAYER')}")
    report.check(env("CLOCK_WIRE_LAYER") == "M5", f"clock wires estimated on {env('CLOCK_WIRE_LAYER')}")
    high = set()
    straps = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                if layer.getRoutingLevel() > 7:
                    high.add(layer.getName())
                if layer.getName() == "M6" and not box.isVia():
                    straps.append((box.yMin(), box.yMax(), box.xMin(), box.xMax()))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getRoutingLevel() > 7:
                        high.add(box.getTechLayer().getName())
    report.check(not high, "nothing on M8 or M9" + (f": {sorted(high)}" if high else ""))
    macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    if macros:
        low, top = min(b.yMin() for b in macros), max(b.yMax() for b in macros)
        over = sorted({(y0, y1) for y0, y1, x0, x1 in straps if y0 < top and y1 > low and x1 - x0 > 10 * dbu})
        gaps = [(b[0] + b[1] - a[0] - a[1]) / 2 / dbu for a, b in zip(over, over[1:])]
        report.check(bool(gaps) and min(gaps) >= 3.2,
                     f"M6 straps over the bank row {min(gaps) if gaps else 0:.2f} um apart at least")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="globally placed: only fixed cells must keep off the banks")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        sys.exit(f"FAIL: no database {args.database}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = Report()
    check_outline(report, block, dbu)
    check_macros(report, block, dbu, args.global_placement)
    check_pins(report, block, dbu)
    check_chains(report, block)
    check_layers(report, block, dbu)
    if report.failures:
        sys.exit(f"FAIL: {len(report.failures)} floorplan or scan checks failed")
    print("PASS")


if __name__ == "__main__":
    main()
