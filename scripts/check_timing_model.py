"""Time the block as a cell of its timing model and compare each port's slack with the netlist's."""

import argparse
import math
import os
import re
import subprocess
import sys

# port groups in the order of the integration notes
GROUPS = [
    ("host inputs", r"host_in_valid|host_in_data\[\d+\]|host_out_ready"),
    ("host outputs", r"host_in_ready|host_out_valid|host_out_data\[\d+\]"),
    ("machine check", r"mc_\w+"),
    ("axi_clk_en", r"axi_clk_en"),
    ("l2_in", r"l2_in\[\d+\]"),
    ("l2_out", r"l2_out\[\d+\]"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("AXI inputs", r"s_axi_(awaddr|wdata|wstrb|araddr)\[\d+\]|s_axi_(awvalid|wvalid|bready|arvalid|rready)"),
    ("AXI outputs", r"s_axi_(bresp|rdata|rresp)\[\d+\]|s_axi_(awready|wready|bvalid|arready|rvalid)"),
    ("rst_n", r"rst_n"),
    ("s_axi_aresetn", r"s_axi_aresetn"),
]

PORT_SLACKS = """
proc slack_text {value} {
  if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
    return none
  }
  return [format %%.2f $value]
}
source {%(fanout)s}

set out [open {%(out)s} w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk VDD VSS}} {
    continue
  }
  set direction [get_property $port direction]

  # an input that reaches no endpoint still reads a slack against a required time of 0
  if {$direction eq "input" && [fanout $port] == 0} {
    puts $out "port $name $direction none none"
    continue
  }
  puts $out "port $name $direction [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
}
"""

NETLIST_SESSION = """
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_verilog {%(netlist)s}
link_design %(design)s
read_spef {%(spef)s}
read_sdc {%(sdc)s}
""" + PORT_SLACKS + """
proc clock_arrival {pin side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    lappend found [sta::time_sta_ui [$path arrival]]
  }
  $paths finish
  return [tcl::mathfunc::$side {*}$found]
}
foreach pin {%(references)s} {
  foreach side {max min} {
    puts $out "reference $pin $side [format %%.3f [clock_arrival $pin $side]]"
  }
}
close $out
"""

MODEL_SESSION = """
foreach lib {%(libs)s} {
  read_liberty $lib
}
read_liberty -max {%(model)s}
read_liberty -min {%(early_model)s}
read_verilog {%(wrapper)s}
link_design %(design)s_wrapper
read_sdc {%(sdc)s}
""" + PORT_SLACKS + """
close $out
"""


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"FAIL: {' '.join(command)} stopped with {result.returncode}, see {log}")


FANOUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_fanout.tcl")
CLOCK_DRIVER = re.compile(r"set_driving_cell .*\[get_ports \{?clk\}?\]")


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def netlist_ports(path, design):
    with open(path) as handle:
        head = handle.read(1 << 20)
    module = re.search(r"module %s\b.*?;(.*?)(^\s*wire|^\s*\w+\s+\w+\s*\()" % design, head, re.S | re.M)
    if not module:
        sys.exit(f"FAIL: no module {design} in {path}")
    return re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", module.group(1), re.M)


def write_wrapper(ports, design, path):
    names = [name for _, _, name in ports]
    lines = [f"module {design}_wrapper ({', '.join(names)});"]
    lines += [f" {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append(f" {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def delay_fields(command):
    match = re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](?: -(min|max))? -add_delay"
                     r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", command)
    if not match:
        sys.exit(f"FAIL: cannot read the port delay '{command}'")
    kind, value, clock, side, reference, port = match.groups()
    return kind, float(value), clock, side, reference, port


def write_wrapper_sdc(commands, arrivals, path):
    """The port constraints of the package's SDC, counted from clk at the block's pin.

    A delay with a reference pin counts from that pin's clock arrival, late for a max delay and early for a
    min delay, as in the netlist. Ports timed on axi_clk move to clk with a two-cycle setup, the AXI
    master's own relation to clk. The derates are left out, so the comparison shows what the arcs carry
    without the chip's own derates."""
    axi_inputs, axi_outputs = [], []
    lines = []
    for command in commands:
        verb = command.split()[0]
        if verb in ("set_clock_uncertainty", "set_propagated_clock") and "axi_clk" in command:
            continue
        if verb in ("create_clock", "set_clock_uncertainty", "set_propagated_clock"):
            lines.append(command)
        elif verb in ("set_input_delay", "set_output_delay"):
            kind, delay, clock, sides, reference, port = delay_fields(command)
            if clock == "axi_clk":
                (axi_inputs if kind == "input" else axi_outputs).append(port)
            elif clock != "clk":
                sys.exit(f"FAIL: {port} is timed on {clock}, which the model does not know")
            for side in [sides] if sides else ["max", "min"]:
                value = delay
                if reference:
                    value += arrivals[reference][side] if kind == "input" else -arrivals[reference][side]
                lines.append(f"set_{kind}_delay {value:.3f} -clock [get_clocks {{clk}}] -{side} -add_delay [get_ports {{{port}}}]")
        elif verb in ("set_max_delay", "set_min_delay", "set_false_path", "set_load", "set_driving_cell", "set_case_analysis"):
            lines.append(command)
        elif verb in ("create_generated_clock", "set_timing_derate", "current_design"):
            continue
        else:
            sys.exit(f"FAIL: no rule for '{command[:80]}' in the wrapper's constraints")
    for ends, ports in (("-from", axi_inputs), ("-to", axi_outputs)):
        if ports:
            names = " ".join(ports)
            lines.append(f"set_multicycle_path -setup 2 {ends} [get_ports {{{names}}}]")
            lines.append(f"set_multicycle_path -hold 1 {ends} [get_ports {{{names}}}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_slacks(path):
    ports, arrivals = {}, {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "port":
            ports[fields[1]] = (fields[2], *(None if value == "none" else float(value) for value in fields[3:5]))
        elif fields[0] == "reference":
            arrivals.setdefault(fields[1], {})[fields[2]] = float(fields[3])
    return ports, arrivals


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="the block's late Liberty view at this corner")
    parser.add_argument("--early-model", required=True, help="the block's early Liberty view at this corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the functional SDC written for the package")
    parser.add_argument("--libs", required=True, help="the corner's cell libraries, the macro's included")
    parser.add_argument("--design", default="cozad_ntt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--optimism", type=float, default=5.0, help="ps the model may read above the netlist")
    parser.add_argument("--pessimism", type=float, default=25.0, help="ps the model may read below the netlist")
    parser.add_argument("--reuse", action="store_true", help="keep the netlist's slacks from an earlier run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sta = ["sta", "-no_splash", "-exit", "-threads", os.environ.get("THREADS", "4")]
    for path in (args.model, args.early_model, args.netlist, args.spef, args.sdc):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: {path} is missing")

    # the model's arcs count from an ideal clk edge at the pin, and the chip's own tree drives clk, so both
    # sides time clk without the package's driving cell; the data ports keep theirs
    commands = [command for command in sdc_commands(args.sdc) if not CLOCK_DRIVER.fullmatch(command)]
    if len(commands) == len(sdc_commands(args.sdc)):
        sys.exit(f"FAIL: no driving cell on clk in {args.sdc}")
    netlist_sdc = os.path.join(args.out, f"netlist_{args.corner}.sdc")
    with open(netlist_sdc, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    references = sorted({delay_fields(command)[4] for command in commands
                         if command.startswith(("set_input_delay", "set_output_delay"))} - {None})

    # netlist and SPEF under the package's SDC
    netlist_slacks = os.path.join(args.out, f"netlist_{args.corner}.txt")
    if not (args.reuse and os.path.isfile(netlist_slacks)):
        session = os.path.join(args.out, f"netlist_{args.corner}.tcl")
        with open(session, "w") as handle:
            handle.write(NETLIST_SESSION % dict(libs=args.libs, netlist=os.path.abspath(args.netlist), design=args.design,
                                                spef=os.path.abspath(args.spef), sdc=os.path.abspath(netlist_sdc),
                                                out=os.path.abspath(netlist_slacks), references=" ".join(references),
                                                fanout=FANOUT))
        run(sta + [session], os.path.join(args.out, f"netlist_{args.corner}.log"))
    netlist, arrivals = read_slacks(netlist_slacks)
    if set(references) - set(arrivals):
        sys.exit(f"FAIL: no clock arrival at {sorted(set(references) - set(arrivals))}")

    # the model in a wrapper under the same port constraints
    wrapper = os.path.join(args.out, "wrapper.v")
    write_wrapper(netlist_ports(args.netlist, args.design), args.design, wrapper)
    wrapper_sdc = os.path.join(args.out, f"wrapper_{args.corner}.sdc")
    write_wrapper_sdc(commands, arrivals, wrapper_sdc)
    model_slacks = os.path.join(args.out, f"model_{args.corner}.txt")
    session = os.path.join(args.out, f"model_{args.corner}.tcl")
    with open(session, "w") as handle:
        handle.write(MODEL_SESSION % dict(libs=args.libs, model=os.path.abspath(args.model),
                                          early_model=os.path.abspath(args.early_model), design=args.design,
                                          wrapper=os.path.abspath(wrapper), sdc=os.path.abspath(wrapper_sdc),
                                          out=os.path.abspath(model_slacks), fanout=FANOUT))
    run(sta + [session], os.path.join(args.out, f"model_{args.corner}.log"))
    model, _ = read_slacks(model_slacks)

    held = {name for command in commands if command.startswith("set_case_analysis")
            for name in re.findall(r"get_ports \{([^}]+)\}", command)}
    missing, failures, untimed = [], [], []
    rows = {}
    for port, (direction, *netlist_values) in sorted(netlist.items()):
        if port in held:
            continue
        if port not in model:
            missing.append(f"{port}: not a pin of the model")
            continue
        model_values = model[port][1:]
        if all(value is None for value in netlist_values):
            untimed.append(port)
        for check, netlist_value, model_value in zip(("setup", "hold"), netlist_values, model_values):
            if netlist_value is None:
                continue
            if model_value is None:
                missing.append(f"{port}: no {check} arc in the model")
                continue
            difference = model_value - netlist_value
            if difference > args.optimism or -difference > args.pessimism:
                failures.append(f"{port}: {check} slack {model_value:.1f} ps in the model, {netlist_value:.1f} ps in the netlist")
            row = rows.setdefault((group_of(port), check), [math.inf, math.inf, math.inf, -math.inf])
            row[0] = min(row[0], model_value)
            row[1] = min(row[1], netlist_value)
            row[2] = min(row[2], difference)
            row[3] = max(row[3], difference)

    print(f"corner {args.corner}: worst slack of each port group (ps), model against netlist and SPEF")
    print(f"{'ports':<16}{'check':<7}{'model':>9}{'netlist':>9}{'difference':>22}")
    order = [name for name, _ in GROUPS] + ["other"]
    for (group, check), (model_worst, netlist_worst, lowest, highest) in sorted(
            rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1] == "hold")):
        spread = f"{lowest:+.1f} to {highest:+.1f}"
        print(f"{group:<16}{check:<7}{model_worst:>9.1f}{netlist_worst:>9.1f}{spread:>22}")
    print(f"held by set_case_analysis, so untimed: {' '.join(sorted(held))}")
    if untimed:
        print(f"{len(untimed)} ports have no timed path in the netlist: {' '.join(untimed)}")
    for line in missing + failures[:30]:
        print(f"FAIL  {line}")
    if missing or failures:
        sys.exit(f"FAIL: {len(missing)} arcs missing and {len(failures)} slacks off in the {args.corner} model, "
                 f"tolerance +{args.optimism:g} / -{args.pessimism:g} ps")
    print(f"PASS  {len(netlist) - len(untimed)} timed ports, every one within +{args.optimism:g} / -{args.pessimism:g} ps")


if __name__ == "__main__":
    main()
