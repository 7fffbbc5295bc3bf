"""Late and early Liberty views from write_timing_model's view and the derated port timing of flow/views.tcl."""

import argparse
import math
import re
import sys

SIDES = ("max_rise", "max_fall", "min_rise", "min_fall")

# transitions at a pin closer than this (ps) make one point of its constraint table
MERGE = 1.0


def number(text):
    value = float(text)
    return None if math.isinf(value) else value


def read_measure(path):
    period, inputs, outputs, tree = None, {}, {}, None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "period" and len(fields) == 2:
            period = float(fields[1])
        elif fields[0] == "input" and len(fields) == 7:
            inputs.setdefault(fields[1], {})[fields[2]] = dict(zip(SIDES, map(number, fields[3:7])))
        elif fields[0] == "output" and len(fields) == 11:
            slacks = dict(zip(SIDES, map(number, fields[3:7])))
            slews = dict(zip(SIDES, map(number, fields[7:11])))
            outputs.setdefault(fields[1], {})[float(fields[2])] = (slacks, slews)
        elif fields[0] == "clock_tree" and len(fields) == 6:
            tree = dict(zip(("min_rise", "min_fall", "max_rise", "max_fall"), map(float, fields[2:6])))
        else:
            sys.exit(f"FAIL: cannot read '{line.strip()}' in {path}")
    if period is None or tree is None or not inputs or not outputs:
        sys.exit(f"FAIL: {path} lacks the period, the clock tree, the inputs or the outputs")
    return period, inputs, outputs, tree


def read_drive(path, inputs):
    """Each driver's delay and transition at each input pin of the raw view, as the chip times them."""
    drive = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 10:
            sys.exit(f"FAIL: cannot read '{line.strip()}' in {path}")
        values = [float(value) for value in fields[2:]]
        drive.setdefault(fields[1], {})[fields[0]] = (dict(zip(SIDES, values[:4])), dict(zip(SIDES, values[4:])))
    for port, drivers in inputs.items():
        if set(drivers) - set(drive.get(port, {})):
            sys.exit(f"FAIL: {port} was timed behind {sorted(drivers)} but {path} lacks some of them")
    return drive


def read_edges(path, period):
    """The required edge of each input's setup arc (the period, or the port's set_max_delay), and the ports
    held by set_case_analysis, which have no arcs."""
    edges, held = {}, set()
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("create_clock") and "-waveform" in line:
            sys.exit(f"FAIL: a clock waveform in {path}, whose falling edge this script takes at half the period")
        if line.startswith(("set_multicycle_path", "set_min_delay")):
            sys.exit(f"FAIL: no rule for '{line}' in {path}")
        if line.startswith("set_max_delay"):
            match = re.fullmatch(r"set_max_delay (?:-ignore_clock_latency )?([\d.]+) -from \[get_ports \{?([\w\[\]]+)\}?\]", line)
            if not match:
                sys.exit(f"FAIL: no rule for '{line}' in {path}")
            edges[match.group(2)] = float(match.group(1))
        if line.startswith("set_case_analysis"):
            match = re.fullmatch(r"set_case_analysis [01] \[get_ports \{?([\w\[\]]+)\}?\]", line)
            if not match:
                sys.exit(f"FAIL: no rule for '{line}' in {path}")
            held.add(match.group(1))
        if line.startswith("set_false_path") and not re.fullmatch(r"set_false_path -hold -from \[get_ports \{?[\w\[\]]+\}?\]", line):
            sys.exit(f"FAIL: no rule for '{line}' in {path}")
    return edges, held


def constraint_table(pin, timing_type, table, data):
    """The transitions at the pin and the constraint at each, one point a driver.

    The driver's delay into the pin is left out of the constraint as the chip will add it, so that the chip's
    driver delay and the constraint at its transition give the block's slack behind that driver."""
    period, inputs, outputs, tree, edges, drive = data
    if pin not in inputs:
        sys.exit(f"FAIL: {pin} has a {timing_type} arc but was not timed")
    side = ("max_" if timing_type == "setup_rising" else "min_") + ("rise" if "rise" in table else "fall")
    points = []
    for driver, slacks in inputs[pin].items():
        if slacks[side] is None:
            return None
        arrivals, transitions = drive[pin][driver]
        if timing_type == "setup_rising":
            # a reset's required edge is its max delay, so that the chip's own max delay gives the block's slack
            value = edges.get(pin, period) - arrivals[side] - slacks[side]
        else:
            value = arrivals[side] - slacks[side]
        points.append((transitions[side], value))

    groups = []
    for transition, value in sorted(points):
        if groups and transition - groups[-1][-1][0] < MERGE:
            groups[-1].append((transition, value))
        else:
            groups.append([(transition, value)])
    index = [sum(point[0] for point in group) / len(group) for group in groups]
    values = [sum(point[1] for point in group) / len(group) for group in groups]
    return index, values


def arc_values(view, pin, timing_type, table, loads, data):
    """The numbers of one table of the raw view, from the measurement."""
    period, inputs, outputs, tree, edges, drive = data
    transition = "rise" if "rise" in table else "fall"
    if timing_type in ("setup_rising", "hold_rising"):
        result = constraint_table(pin, timing_type, table, data)
        values = None if result is None else result[1]
    elif timing_type == "rising_edge":
        if pin not in outputs:
            sys.exit(f"FAIL: {pin} has a clock-to-output arc but was not timed")
        side = "max" if view == "late" else "min"
        values = []
        for load in loads:
            match = [measured for measured_load, measured in outputs[pin].items() if abs(measured_load - load) < 1e-6]
            if not match:
                sys.exit(f"FAIL: {pin} was not timed at the table's load of {load} fF")
            slacks, slews = match[0]
            if table.startswith("cell_"):
                slack = slacks[f"{side}_{transition}"]
                values.append(None if slack is None else (period - slack if side == "max" else slack))
            else:
                values.append(slews[f"{side}_{transition}"])
        if None in values:
            values = None
    elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        side = timing_type[:3]
        values = [tree[f"{side}_{transition}"] - (period / 2 if transition == "fall" else 0)]
    else:
        sys.exit(f"FAIL: no rule for the {timing_type} arc of {pin}")
    if values is None:
        sys.exit(f"FAIL: {pin} has a {timing_type} {table} table but no timed path for it")
    return values


def write_view(raw, view, data, out, corner):
    lines = open(raw).read().splitlines()
    result, written = [], set()
    pin = timing_type = table = None
    loads = None
    template = False
    for line in lines:
        stripped = line.strip()
        library = re.fullmatch(r"library \((\w+)\) \{", stripped)
        if library:
            line = line.replace(library.group(1), f"{library.group(1)}_{view}")
        elif stripped.startswith("comment "):
            line = (f'  comment : "{view} view at {corner}: arcs of write_timing_model retimed with the derates '
                    f'by scripts/write_timing_views.py";')
        elif stripped.startswith("lu_table_template(") and not template:
            # each constraint table gives its own transitions
            result += ["  lu_table_template(pin_transition) {", "    variable_1 : constrained_pin_transition;",
                       '    index_1("10.0, 40.0, 160.0");', "  }"]
            template = True
        elif re.fullmatch(r'pin\("(.+)"\) \{', stripped):
            pin = re.fullmatch(r'pin\("(.+)"\) \{', stripped).group(1)
            timing_type = capacitance = None
        elif stripped.startswith("capacitance :") and pin:
            capacitance = float(stripped.split(":")[1].strip(" ;"))
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif re.fullmatch(r"\w+\((scalar|\w+)\) \{", stripped) and timing_type:
            table = stripped.split("(")[0]
            if table not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition",
                             "fall_transition"):
                sys.exit(f"FAIL: no rule for the {table} table of {pin}")
            loads = [] if "(scalar)" in stripped else None
            if timing_type in ("setup_rising", "hold_rising") and "(scalar)" in stripped:
                constraint = constraint_table(pin, timing_type, table, data)
                if constraint and len(constraint[0]) > 1:
                    indent = line[:len(line) - len(line.lstrip())]
                    result.append(f"{indent}{table}(pin_transition) {{")
                    line = f'{indent}  index_1("{", ".join(f"{value:.4f}" for value in constraint[0])}");'
                    loads = constraint[0]
        elif stripped.startswith("index_1("):
            loads = [float(value) for value in re.search(r'"([^"]*)"', stripped).group(1).split(",")]
            if timing_type == "rising_edge":
                # the loads were set on the port, and the chip adds the pin's own capacitance to its load
                if capacitance is None:
                    sys.exit(f"FAIL: {pin} has no capacitance ahead of its tables")
                indent = line[:len(line) - len(line.lstrip())]
                line = f'{indent}index_1("{", ".join(f"{load + capacitance:.5f}" for load in loads)}");'
        elif stripped.startswith("values("):
            if table is None or loads is None:
                sys.exit(f"FAIL: values of {pin} outside a table that this script knows")
            values = arc_values(view, pin, timing_type, table, loads, data)
            if loads and len(values) != len(loads):
                sys.exit(f"FAIL: {pin} {table} has {len(loads)} loads and {len(values)} values")
            key = (pin, timing_type, table)
            if key in written:
                sys.exit(f"FAIL: {pin} has two {timing_type} {table} tables")
            written.add(key)
            indent = line[:len(line) - len(line.lstrip())]
            line = f'{indent}values("{",".join(f"{value:.5f}" for value in values)}");'
            table = None
        elif stripped == "}" and table is None and timing_type and line.startswith("      }"):
            timing_type = None
        result.append(line)
    if not template:
        sys.exit(f"FAIL: {raw} has no table template to put the constraints' template beside")
    with open(out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="write_timing_model's view")
    parser.add_argument("--measure", required=True, help="the derated timing of flow/views.tcl")
    parser.add_argument("--drive", required=True, help="each driver's delay and transition at the raw view's pins")
    parser.add_argument("--sdc", required=True, help="the model session's SDC")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    args = parser.parse_args()

    period, inputs, outputs, tree = read_measure(args.measure)
    edges, held = read_edges(args.sdc, period)
    for port in held:
        inputs.pop(port, None)
    drive = read_drive(args.drive, inputs)
    data = (period, inputs, outputs, tree, edges, drive)
    written = write_view(args.raw, "late", data, args.late, args.corner)
    if write_view(args.raw, "early", data, args.early, args.corner) != written:
        sys.exit("FAIL: the late and the early view differ in their arcs")

    # every port that the session times has its arcs
    missing = []
    for port, drivers in inputs.items():
        for timing_type, side in (("setup_rising", "max"), ("hold_rising", "min")):
            for transition in ("rise", "fall"):
                table = f"{transition}_constraint"
                timed = all(slacks[f"{side}_{transition}"] is not None for slacks in drivers.values())
                if timed and (port, timing_type, table) not in written:
                    missing.append(f"{port} {timing_type} {table}")
    for port, loads in outputs.items():
        timed = any(slacks[side] is not None for slacks, _ in loads.values() for side in SIDES)
        if timed and not all((port, "rising_edge", table) in written for table in ("cell_rise", "cell_fall")):
            missing.append(f"{port} rising_edge")
    if missing:
        sys.exit(f"FAIL: {len(missing)} timed arcs are not in the raw view, such as {missing[:5]}")
    print(f"{args.corner}: {len(written)} tables written to the late and the early view from "
          f"{len(inputs)} inputs and {len(outputs)} outputs")


if __name__ == "__main__":
    main()
