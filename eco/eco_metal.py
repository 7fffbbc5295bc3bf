import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import map_spares  # noqa: E402

step = sys.argv[1]
build = os.environ["ECO_BUILD"]
start = os.environ["ECO_START"]

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString(f"read_db {start}")
block = design.getBlock()
plan = os.path.join(build, "eco_edits.json")

if step == "plan":
    # the mapping in memory, carried to the layout steps as connections of the 2.0 cells and spares
    try:
        mapper, changed = map_spares.map_spares(block, os.environ["ECO_EDITS"])
    except map_spares.EditError as error:
        sys.exit(f"FAIL: {error}")
    map_spares.write_report(os.path.join(build, "reports", "eco_mapping.txt"), mapper, changed, start)
    connect = []
    for name in sorted(changed):
        net = changed[name]
        for iterm in net.getITerms():
            connect.append([iterm.getInst().getName(), iterm.getMTerm().getName(), net.getName()])
    opened = []
    for inst, _ in mapper.dead:
        opened += [[inst.getName(), iterm.getMTerm().getName()] for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is None]
    edits = {"nets": sorted(name for name in changed if name.startswith("eco_")), "add": [], "remove": [],
             "connect": connect, "open": opened}
    with open(plan, "w") as out:
        json.dump(edits, out, indent=1)
    print(f"[INFO FLW-0110] {len(changed)} nets change, {len(connect)} pins connected, {len(opened)} outputs opened")

elif step == "start":
    # the outputs of dead gates are opened here, since the layout steps only connect
    with open(plan) as source:
        edits = json.load(source)
    # odb refuses to connect a dont_touch cell or net, as the mapping found
    for name in {cell for cell, _, _ in edits["connect"]} | {cell for cell, _ in edits["open"]}:
        block.findInst(name).setDoNotTouch(False)
    for name in {net for _, _, net in edits["connect"]}:
        if block.findNet(name) is not None:
            block.findNet(name).setDoNotTouch(False)
    for name, pin in edits["open"]:
        iterm = block.findInst(name).findITerm(pin)
        print(f"[INFO FLW-0111] {name}/{pin} taken off {iterm.getNet().getName()}")
        iterm.disconnect()
    odb.write_db(block.getDataBase(), os.path.join(build, "5_0_start.odb"))

else:
    sys.exit(f"eco_metal.py: no step {step}")
