import math
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "eco"))
from check_floorplan import plain  # noqa: E402
from check_spares import base, find_groups, is_free  # noqa: E402
from map_spares import is_scan_flop, read_report  # noqa: E402


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def single_driver(net):
    drivers = [i for i in net.getITerms() if i.isOutputSignal()] if net is not None else []
    return len(drivers) == 1 and not any(b.getIoType() == "INPUT" for b in net.getBTerms())


def on_clock(net):
    return any(i.getMTerm().getSigType() == "CLOCK" for i in net.getITerms())


# an edit list that keeps the function: a register's D through two new inverters, an inverter replaced by a
# spare one, and a new register on a chain behind a NAND2 used as an inverter
def write_edits(database, out):
    _, block = load(database)
    spares = {inst.getId() for group in find_groups(block)[0] for inst in group.cells}
    insts = sorted((i for i in block.getInsts() if i.getId() not in spares), key=lambda i: i.getName())
    register = next((i for i in insts if is_scan_flop(i) and single_driver(i.findITerm("D").getNet())), None)
    inverter = next((i for i in insts if i.getMaster().getName().startswith("INVx1_")
                     and i.findITerm("A").getNet() is not None and single_driver(i.findITerm("A").getNet())
                     and not on_clock(i.findITerm("A").getNet())
                     and i.findITerm("Y").getNet() is not None and not on_clock(i.findITerm("Y").getNet())), None)
    if register is None or inverter is None:
        sys.exit(f"no register with a driven D or no INVx1 off the clock tree in {database}")
    name = lambda item: plain(item.getName())  # noqa: E731
    lines = [
        f"cell st_inv INVx1 A={name(register.findITerm('D').getNet())} Y=eco_st_inv",
        "cell st_inv2 INVx1 A=eco_st_inv Y=eco_st_buf",
        f"pin {name(register)} D eco_st_buf",
        f"dead {name(inverter)}",
        f"cell st_rep INVx1 A={name(inverter.findITerm('A').getNet())} Y={name(inverter.findITerm('Y').getNet())}",
        "cell st_nand NAND2x1 A=eco_st_inv B=high Y=eco_st_n",
        "cell st_reg SDFHx1 D=eco_st_n SI=chain SE=chain QN=eco_st_q",
        "chain st_reg",
        "cell st_nor NOR2x1 A=eco_st_q B=low Y=eco_st_nor",
        "cell st_aoi AOI22x1 A1=eco_st_nor A2=high B1=low B2=low Y=eco_st_aoi",
    ]
    with open(os.path.join(out, "spare_map_edits.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")

    # one XOR2 more than the groups hold
    groups = len(find_groups(block)[0])
    with open(os.path.join(out, "spare_map_bad_exhausted.txt"), "w") as text:
        text.write(f"# fails with: no group holds a free XOR2x1 for st_xor{groups} ({groups} taken\n")
        text.write("".join(f"cell st_xor{k} XOR2x1 A=host_in_data[{k % 8}] B=high Y=eco_st_x{k}\n"
                           for k in range(groups + 1)))
    print(f"register {name(register)}, inverter {name(inverter)}, {groups} groups")


# a spare used twice and a cell with no spare in copies of the report, and a used input back on its tie net
def write_faults(after, report, out):
    with open(report) as text:
        lines = text.read().splitlines()
    rows = read_report(report)["cells"]
    spare = {row["label"]: row["spare"] for row in rows}
    twice = [line.replace(spare["st_inv2"], spare["st_inv"]) if line.startswith("st_inv2 ") else line
             for line in lines]
    short = [line for line in lines if not line.startswith("st_nor ")]
    for name, text in (("twice", twice), ("short", short)):
        if text == lines:
            sys.exit(f"no row to change for the {name} fault in {report}")
        with open(os.path.join(out, f"spare_map_{name}.txt"), "w") as copy:
            copy.write("\n".join(text) + "\n")

    db, block = load(after)
    groups = {plain(inst.getName()): group for group in find_groups(block)[0] for inst in group.cells}
    inst = block.findInst(spare["st_nand"])
    tie = groups[spare["st_nand"]].tie_net("high")
    iterm = inst.findITerm("A")
    iterm.getNet().setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(tie)
    odb.write_db(db, os.path.join(out, "spare_map_tied.odb"))
    tied = f"{spare['st_nand']}/A on {plain(tie.getName())}"

    # st_rep moved to a free INVx1 of the group farthest from its own, the report following it
    db, block = load(after)
    found = find_groups(block)[0]
    groups = {plain(inst.getName()): group for group in found for inst in group.cells}
    near = block.findInst(spare["st_rep"])
    home = groups[spare["st_rep"]]
    far = max(found, key=lambda group: (math.dist(group.center(), home.center()), -group.number))
    other = next(inst for inst in far.cells if base(inst.getMaster()) == "INVx1" and is_free(inst, far))
    for inst in (near, other):
        inst.setDoNotTouch(False)
    for pin in ("A", "Y"):
        source, target = near.findITerm(pin), other.findITerm(pin)
        net, old = source.getNet(), target.getNet()
        for item in (net, old):
            if item is not None:
                item.setDoNotTouch(False)
        source.disconnect()
        target.disconnect()
        if pin == "A":
            source.connect(home.tie_net("low"))
        target.connect(net)
    odb.write_db(db, os.path.join(out, "spare_map_far.odb"))
    name = plain(other.getName())
    moved = [line.replace(spare["st_rep"], name).replace(f"  {home.number}  ", f"  {far.number}  ".ljust(
             len(f"  {home.number}  "))) if line.startswith("st_rep ") else line for line in lines]
    with open(os.path.join(out, "spare_map_far.txt"), "w") as copy:
        copy.write("\n".join(moved) + "\n")
    print(f"{spare['st_inv2']} reported as {spare['st_inv']}, st_nor left out, {tied}, "
          f"st_rep moved from {spare['st_rep']} to {name}")


def main():
    if sys.argv[1] == "edits":
        write_edits(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "faults":
        write_faults(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(f"no step {sys.argv[1]}")


if __name__ == "__main__":
    main()
