import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import map_spares  # noqa: E402

build = os.environ["FLOW_BUILD"]
start = os.environ["ECO_START"]
edits = os.environ["ECO_EDITS"]
extra_file = os.environ.get("ECO_EXTRA_NETS", "")

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString(f"read_db {start}")
design.evalTclString("set_layers")
block = design.getBlock()


def wire_signature(net):
    wire = net.getWire()
    return None if wire is None else (wire.length(), wire.count())


before = {net.getName(): wire_signature(net) for net in block.getNets() if not net.isSpecial()}

# spares rewired inside the incremental window, so that the global router sees every changed net
design.evalTclString("global_route -start_incremental")
try:
    mapper, changed = map_spares.map_spares(block, edits)
except map_spares.EditError as error:
    sys.exit(f"FAIL: {error}")
map_spares.write_report(os.path.join(build, "reports", "eco_mapping.txt"), mapper, changed, start)

# nets of pins that the router could not reach in an earlier attempt are routed again as well
extra = []
if extra_file and os.path.exists(extra_file):
    extra = [line.strip() for line in open(extra_file) if line.strip()]
destroyed = []
for name in sorted(set(changed) | set(extra)):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_metal: no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    destroyed.append(name)
print(f"[INFO FLW-0110] {len(changed)} nets with changed pins, {len(extra)} more from earlier attempts, "
      f"{len(destroyed)} wires removed")
design.evalTclString("global_route -end_incremental -congestion_report_file "
                     f"{build}/reports/eco_metal_congestion.rpt")
with open(os.path.join(build, "eco_changed_nets.txt"), "w") as out:
    out.write("\n".join(destroyed) + "\n")

iterations = os.environ["DETAIL_ROUTE_ITERATIONS"]
try:
    design.evalTclString(f"detailed_route -output_drc {build}/reports/eco_metal.drc.rpt -droute_end_iter {iterations} "
                         "-or_seed 1 -drc_report_iter_step 1 -verbose 1")
except Exception as error:
    # a pin without an access point stops the router; its net is routed afresh in the next attempt
    found = re.search(r"Pin (\S+) does not have access point", str(error))
    if found:
        instance, _, pin = found.group(1).replace("\\", "").rpartition("/")
        inst = block.findInst(instance)
        iterm = inst.findITerm(pin) if inst is not None else None
        net = iterm.getNet() if iterm is not None else None
        if net is not None:
            with open(os.path.join(build, "eco_access_nets.txt"), "a") as out:
                out.write(net.getName() + "\n")
            print(f"[WARNING FLW-0111] no access point at {found.group(1)}; net {net.getName()} is routed again next time")
            sys.exit(3)
    raise

design.evalTclString("elapsed \"detailed route\"")

# every net of the design with its wire before and after, for the count of rerouted nets
rerouted = []
for net in block.getNets():
    if net.isSpecial():
        continue
    if before.get(net.getName()) != wire_signature(net):
        rerouted.append(net.getName())
with open(os.path.join(build, "eco_rerouted.txt"), "w") as out:
    out.write("\n".join(sorted(rerouted)) + "\n")
print(f"[INFO FLW-0112] {len(rerouted)} nets rerouted, {len(rerouted) - len(destroyed)} of them neighbours")
design.evalTclString(f"write_db {build}/5_3_metal.odb")
