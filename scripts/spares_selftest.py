import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import plain  # noqa: E402
from check_spares import base, center, find_groups  # noqa: E402


# the faults clear dont_touch as a fix would, since odb refuses to rewire or remove a dont_touch cell
def spare(group, cell):
    cells = sorted((i for i in group.cells if base(i.getMaster()) == cell), key=lambda i: i.getName())
    if not cells:
        sys.exit(f"group {group.number} has no {cell} to make a fault with")
    cells[0].setDoNotTouch(False)
    for iterm in cells[0].getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    return cells[0]


def remove_cell(block, groups):
    inst = spare(groups[0], "NAND2x1")
    name = plain(inst.getName())
    odb.dbInst_destroy(inst)
    return f"removed {name}"


def connect_output(block, groups):
    output = spare(groups[0], "INVx1").findITerm("Y")
    where = groups[0].center()
    spares = {inst.getId() for group in groups for inst in group.cells}
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH") and i.getId() not in spares
             and i.findITerm("D").getNet() is not None]
    nearest = min(flops, key=lambda i: math.dist(center(i.getBBox()), where))
    net = nearest.findITerm("D").getNet()
    output.connect(net)
    return f"{plain(output.getInst().getName())}/Y on {plain(net.getName())}"


def swap_tie(block, groups):
    if len(groups) < 2:
        sys.exit("one group only, no other group's tie net to move an input to")
    iterm = spare(groups[0], "NOR2x1").findITerm("A")
    net = groups[1].tie_net("low")
    net.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    return f"{plain(iterm.getInst().getName())}/A on {plain(net.getName())}"


FAULTS = {"cell": remove_cell, "output": connect_output, "tie": swap_tie}


def main():
    database, out = sys.argv[1], sys.argv[2]
    for name, fault in FAULTS.items():
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        block = db.getChip().getBlock()
        groups, _ = find_groups(block)
        if not groups:
            sys.exit(f"no spare cells in {database}")
        done = fault(block, groups)
        path = os.path.join(out, f"spares_{name}.odb")
        odb.write_db(db, path)
        print(f"{path}: {done}")
        odb.dbDatabase.destroy(db)


if __name__ == "__main__":
    main()
