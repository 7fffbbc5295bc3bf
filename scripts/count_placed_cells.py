"""Count the cells of a placed database by master type and by the step of the flow that made them."""

import argparse
import collections
import re
import sys

import odb

UNIT = re.compile(r"^((?:lanes|banks)\[\d+\]\.u_\w+|u_\w+)\.")
SYNTH_INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")

# instance names that OpenROAD and the flow scripts give the cells they insert
ORIGINS = [
    ("port buffers", r"input\d+|output\d+|scan_(in|out)_\d+_buffer|test_mode_buffer\d*"),
    ("timing-driven global placement repair", r"place\d+"),
    ("design repair (slew, load, wire length)", r"wire\d+|load_slew\d+|max_length\d+|fanout\d+"),
    ("setup repair", r"rebuffer\d+|split\d*|clone\d+"),
    ("hold repair", r"hold\d+"),
    ("clock-tree buffers", r"clkbuf_.*|delaybuf_.*|bank_clock_\d+_buffer|skew_.*"),
    ("clock-tree dummy loads", r"clkload\d+"),
]
NOT_PLACED = ("CORE_SPACER", "CORE_WELLTAP")
TIES = ("CORE_TIEHIGH", "CORE_TIELOW")


def unit_of(name):
    match = UNIT.match(name.replace("\\", ""))
    return re.sub(r"\[\d+\]", "[k]", match.group(1)) if match else None


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "clock gate"
    if name.startswith("BUF"):
        return "buffer"
    return "logic"


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = SYNTH_INSTANCE.match(line.rstrip("\n"))
            if match:
                cells[match.group(2).strip().lstrip("\\")] = match.group(1)
    return cells


def synth_kind(master):
    if master.startswith("fakeregfile"):
        return "macro"
    for prefix, kind in (("DFF", "flop"), ("ICG", "clock gate"), ("BUF", "buffer"), ("TIE", "tie")):
        if master.startswith(prefix):
            return kind
    return "logic"


def ends(inst, depth=12):
    """The macro pins, register pins and ports that a cell reaches through combinational cells."""
    found = set()
    frontier = [inst]
    seen = {inst.getName()}
    for _ in range(depth):
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if not iterm.isOutputSignal() or net is None:
                    continue
                if net.getBTerms():
                    found.add("output ports")
                for load in net.getITerms():
                    other = load.getInst()
                    if load.isOutputSignal() or other.getName() in seen:
                        continue
                    seen.add(other.getName())
                    kind = kind_of(other.getMaster())
                    unit = unit_of(other.getName()) or "unnamed cells"
                    if kind == "macro":
                        found.add(f"macro pins of {unit}")
                    elif kind == "flop" and load.getMTerm().getName() == "SI":
                        found.add("scan inputs")
                    elif kind == "flop":
                        found.add(f"register inputs of {unit}")
                    elif kind == "clock gate":
                        found.add("clock-gate enables")
                    else:
                        following.append(other)
        frontier = following
    return found


def port_of(inst):
    """The ports that a port buffer reaches through other buffers, hold and repair buffers among them."""
    found = []
    frontier = [inst]
    seen = {inst.getName()}
    while frontier and not found:
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                found += net.getBTerms()
                for other in (item.getInst() for item in net.getITerms()):
                    if other.getName() not in seen and kind_of(other.getMaster()) == "buffer":
                        seen.add(other.getName())
                        following.append(other)
        frontier = following
    return found


def target(found):
    for prefix in ("macro pins", "register inputs", "scan inputs", "clock-gate enables", "output ports"):
        matches = sorted(item for item in found if item.startswith(prefix))
        if matches:
            return matches[0] if len(matches) == 1 else f"{prefix} of {len(matches)} units"
    return "no register, macro or port within reach"


def table(title, counts, total=None):
    lines = [title]
    width = max([len(key) for key in counts] + [30])
    for key, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {key:<{width}} {count:>7,}")
    if total is not None:
        lines.append(f"  {'total':<{width}} {total:>7,}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist the database was built from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"FAIL: {args.database} holds no block")
    synthesized = read_netlist(args.netlist)

    by_type = collections.Counter()
    placed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        by_type["BLOCK" if master.isBlock() else master.getType()] += 1
        if not master.isBlock() and master.getType() not in NOT_PLACED:
            placed.append(inst)

    # origin of each placed cell
    kept = collections.Counter()
    inserted = collections.Counter()
    unknown = collections.Counter()
    names = set()
    for inst in placed:
        name = inst.getName()
        names.add(name.replace("\\", ""))
        if name.replace("\\", "") in synthesized:
            kept[kind_of(inst.getMaster())] += 1
        elif inst.getMaster().getType() in TIES:
            inserted["tie cells, one for each load"] += 1
        else:
            origin = next((label for label, pattern in ORIGINS if re.fullmatch(pattern, name)), None)
            if origin:
                inserted[origin] += 1
            else:
                unknown[re.sub(r"\d+", "N", name)] += 1
    removed = collections.Counter(synth_kind(master) for name, master in synthesized.items()
                                  if name not in names and synth_kind(master) != "macro")
    synthesized_cells = sum(synth_kind(master) != "macro" for master in synthesized.values())

    # hold buffers and tie cells by what they drive
    hold = collections.Counter()
    ties = collections.Counter()
    for inst in placed:
        if re.fullmatch(r"hold\d+", inst.getName()):
            hold[target(ends(inst))] += 1
        elif inst.getMaster().getType() in TIES:
            units = {unit_of(load.getInst().getName()) or "unnamed logic"
                     for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()
                     for load in iterm.getNet().getITerms() if not load.isOutputSignal()}
            ties[", ".join(sorted(units)) or "no load"] += 1

    ports = collections.Counter()
    for inst in placed:
        if re.fullmatch(ORIGINS[0][1], inst.getName()):
            buses = {re.sub(r"\[\d+\]$", "", bterm.getName()) for bterm in port_of(inst)}
            ports[", ".join(sorted(buses)) or "no port"] += 1

    registers = collections.Counter()
    for inst in placed:
        if kind_of(inst.getMaster()) == "flop":
            registers[unit_of(inst.getName()) or "unnamed"] += 1

    lines = [f"database {args.database}", f"netlist  {args.netlist}", ""]
    lines += table("instances by master type", by_type, sum(by_type.values()))
    lines += [f"placed cells (no macros, tap cells or fill) {len(placed):,}", ""]
    lines += table("synthesized cells that are gone", removed, sum(removed.values()))
    lines += table("synthesized cells kept under their names", kept, sum(kept.values()))
    lines += table("cells inserted by the flow", inserted, sum(inserted.values()))
    if unknown:
        lines += table("cells of no known origin", unknown, sum(unknown.values()))
    check = synthesized_cells - sum(removed.values()) + sum(inserted.values()) + sum(unknown.values())
    lines += [f"synthesized {synthesized_cells:,} - gone {sum(removed.values()):,} + inserted "
              f"{sum(inserted.values()) + sum(unknown.values()):,} = {check:,} placed", ""]
    lines += table("port buffers by port", ports, sum(ports.values()))
    lines += table("hold buffers by the endpoints they reach", hold, sum(hold.values()))
    lines += table("tie cells by the unit of their load", ties, sum(ties.values()))
    lines += table("registers by unit", registers, sum(registers.values()))

    with open(args.out, "w") as report:
        report.write("\n".join(lines))
    print(f"{args.out}: {len(placed):,} placed cells, {synthesized_cells:,} synthesized")
    if check != len(placed):
        sys.exit(f"FAIL: the origins add up to {check:,}, not {len(placed):,}")


if __name__ == "__main__":
    main()
