#!/usr/bin/env python3
"""Functional patch from the released netlist to the resynthesized patched RTL.

Writes the edit list that eco/eco_change.tcl applies to the released database.
"""

import argparse
import glob
import gzip
import json
import math
import random
import re
import sys

PATTERNS = 2048
SUPPORT_LIMIT = 20
CONE_LIMIT = 3000
RANDOM_CHECK_PATTERNS = 1 << 16
NEIGHBOR_DISTANCE = 20.0
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
HOLD_AT_ZERO = {"scan_en": 0, "test_mode": 0}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# liberty output functions

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            kind = "logic"
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                kind = "sequential"
            if "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return compile(expression.strip(), function, "eval")


# netlists from yosys json

class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            top = json.load(handle)["modules"]["cozad_ntt"]
        self.ports = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], bit)
        self.names = {}
        for name, net in sorted(top["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, cell in top["cells"].items():
            master = library.get(cell["type"])
            if master is None:
                master = {"pins": {}, "kind": "macro"}
            pins = {}
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin) or (master["pins"].get(pin, ("input",))[0])
                pins[pin] = (direction, bits)
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
            self.cells[name] = {"type": cell["type"], "kind": master["kind"], "pins": pins}
        for label, (direction, bit) in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("", label, 0)
            else:
                self.loads.setdefault(bit, []).append(("", label, 0))

    def net_name(self, bit):
        return self.names.get(bit, f"bit{bit}")


# random simulation over a shared set of free variables

class Simulator:
    def __init__(self, netlist, library, width, variables):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.variables = variables
        self.values = {}
        self.functions = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random.getrandbits(self.mask.bit_length())
        return self.variables[key]

    def source_value(self, bit):
        netlist = self.netlist
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return self.mask
        driver = netlist.driver.get(bit)
        if driver is None:
            return 0
        name, pin, index = driver
        if name == "":
            if pin in HOLD_AT_ZERO:
                return 0
            return self.variable(("port", pin))
        cell = netlist.cells[name]
        if cell["kind"] in ("sequential", "macro", "clock_gate"):
            state = self.variable(("state", name, pin, index))
            return state
        return None

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source_value(current)
            if source is not None:
                self.values[current] = self.shape(current, source)
                stack.pop()
                continue
            name, pin, _ = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            pending = [b for p, (d, bits) in cell["pins"].items() if d != "output" for b in bits
                       if b not in self.values and b not in ("0", "1", "x", "z")]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: self.constant(bits[0]) for p, (d, bits) in cell["pins"].items() if d != "output"}
            self.values[current] = self.evaluate(cell["type"], pin, inputs)
            stack.pop()
        return self.values[bit]

    def shape(self, bit, state):
        # a flop's QN output is the complement of its state
        driver = self.netlist.driver.get(bit)
        if driver and driver[0] and driver[1] == "QN":
            return ~state & self.mask
        return state

    def constant(self, bit):
        if bit == "1":
            return self.mask
        if bit in ("0", "x", "z"):
            return 0
        return self.values[bit]

    def evaluate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.functions:
            direction, function = self.library[master]["pins"][pin]
            if function is None:
                fail(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(function)
        return eval(self.functions[key], {}, {"pins": inputs}) & self.mask


def next_state_bit(netlist, name):
    cell = netlist.cells[name]
    pins = cell["pins"]
    if "D" in pins:
        return pins["D"][1][0]
    fail(f"register {name} ({cell['type']}) has no D pin")


def clock_source(netlist, name):
    # the clock gate or port at the root of a register's clock, through the tree's buffers and inverters
    bit = netlist.cells[name]["pins"]["CLK"][1][0]
    for _ in range(100):
        driver = netlist.driver.get(bit)
        if driver is None:
            return None
        if driver[0] == "":
            return ("port", driver[1])
        cell = netlist.cells[driver[0]]
        if cell["kind"] == "clock_gate":
            return ("gate", driver[0])
        inputs = [bits[0] for p, (d, bits) in cell["pins"].items() if d != "output"]
        if len(inputs) != 1:
            return ("cell", driver[0])
        bit = inputs[0]
    return None


def gate_enable(netlist, gate):
    pins = netlist.cells[gate]["pins"]
    return pins["ENA"][1][0], pins["SE"][1][0]


def is_buffer(netlist, name):
    cell = netlist.cells[name]
    return cell["kind"] == "logic" and re.match(r"(BUF|HB)", cell["type"]) and len(cell["pins"]) == 2


def buffered_input(netlist, label):
    # logic reads an input port behind its port buffer
    bit = netlist.ports[label][1]
    loads = netlist.loads.get(bit, [])
    if len(loads) == 1 and loads[0][0] and is_buffer(netlist, loads[0][0]):
        cell = netlist.cells[loads[0][0]]
        return [bits[0] for pin, (direction, bits) in cell["pins"].items() if direction == "output"][0]
    return bit


def scan_links(netlist, bit):
    # the SI pins that a net reaches directly or through buffers, with the net at each pin
    links = []
    frontier = [bit]
    for _ in range(64):
        following = []
        for current in frontier:
            for name, pin, _ in netlist.loads.get(current, []):
                if pin == "SI":
                    links.append((name, current))
                elif name and is_buffer(netlist, name):
                    following.extend(bits[0] for p, (d, bits) in netlist.cells[name]["pins"].items() if d == "output")
        frontier = following
    return links


# exhaustive comparison of two nets over their joint support

def cone(netlist, bit, limit):
    cells = []
    support = set()
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if current in seen or current in ("0", "1", "x", "z"):
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "":
            support.add(("port", driver[1]) if driver else ("undriven", current))
            continue
        cell = netlist.cells[driver[0]]
        if cell["kind"] != "logic":
            support.add(("state", driver[0], driver[1], driver[2]))
            continue
        cells.append(driver[0])
        if len(cells) > limit:
            return None, None
        for pin, (direction, bits) in cell["pins"].items():
            if direction != "output":
                stack.extend(bits)
    return cells, support


def cones_equal(old, new, library, old_bit, new_bit):
    old_cells, old_support = cone(old, old_bit, CONE_LIMIT)
    new_cells, new_support = cone(new, new_bit, CONE_LIMIT)
    if old_cells is None or new_cells is None:
        return None
    support = sorted(old_support | new_support, key=str)
    support = [key for key in support if not (key[0] == "port" and key[1] in HOLD_AT_ZERO)]
    variables = {}
    if len(support) <= SUPPORT_LIMIT:
        width = 1 << len(support)
        for index, key in enumerate(support):
            pattern = 0
            block = 1 << index
            for start in range(0, width, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            variables[key] = pattern
        method = "exhaustive"
    else:
        # too wide to enumerate: a second, larger random run over the two cones alone
        width = RANDOM_CHECK_PATTERNS
        for key in support:
            variables[key] = random.getrandbits(width)
        method = f"{width} random patterns over {len(support)} inputs"
    values = []
    for netlist, bit in ((old, old_bit), (new, new_bit)):
        simulator = Simulator(netlist, library, width, dict(variables))
        simulator.variable = lambda key, simulator=simulator: simulator.variables.get(key, 0)
        values.append(simulator.value(bit))
    if values[0] != values[1]:
        return None
    # a random match means little for a net that is almost always 0 or 1
    ones = bin(values[0]).count("1")
    if method != "exhaustive" and min(ones, width - ones) < width // 256:
        return None
    return method


# component locations from the released DEF, for the choice of equal nets and the chain neighbor

def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def def_locations(path):
    locations = {}
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="yosys json of the released netlist")
    parser.add_argument("--new", required=True, help="yosys json of the patched synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="released DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--endpoints", required=True, help="changed endpoints that the patch must give")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    library = liberty_cells(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    print(f"released netlist: {len(old.cells)} cells; patched netlist: {len(new.cells)} cells")

    variables = {}
    old_simulator = Simulator(old, library, PATTERNS, variables)
    new_simulator = Simulator(new, library, PATTERNS, variables)

    # changed endpoints
    # spare cells have no function, so they are neither released registers nor drivers to reuse
    old_registers = {name for name, cell in old.cells.items() if cell["kind"] == "sequential" and not is_spare(name)}
    new_registers = {name for name, cell in new.cells.items() if cell["kind"] == "sequential"}
    removed = sorted(old_registers - new_registers)
    if removed:
        fail(f"{len(removed)} released registers are not in the patched netlist, such as {removed[:5]}")
    added = sorted(new_registers - old_registers)
    changed = []
    for name in sorted(new_registers & old_registers):
        if old_simulator.value(next_state_bit(old, name)) != new_simulator.value(next_state_bit(new, name)):
            changed.append(name)
            continue
        old_clock = clock_source(old, name)
        new_clock = clock_source(new, name)
        if (old_clock[0] == "gate") != (new_clock[0] == "gate"):
            changed.append(name)
        elif old_clock[0] == "gate":
            if any(old_simulator.value(a) != new_simulator.value(b)
                   for a, b in zip(gate_enable(old, old_clock[1]), gate_enable(new, new_clock[1]))):
                changed.append(name)
    outputs = []
    for label, (direction, bit) in sorted(new.ports.items()):
        if direction == "output" and not label.startswith("scan_out"):
            if old_simulator.value(old.ports[label][1]) != new_simulator.value(bit):
                outputs.append(label)
    found = sorted([f"register {name}" for name in changed] + [f"new {name}" for name in added]
                   + [f"output {label}" for label in outputs])
    siblings = {}
    expected = []
    with open(arguments.endpoints) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            expected.append(" ".join(words[:2]))
            if len(words) == 4 and words[2] == "beside":
                siblings[words[1]] = words[3]
    expected.sort()
    print("changed endpoints:\n  " + "\n  ".join(found))
    if found != expected:
        fail(f"the changed endpoints differ from {arguments.endpoints}: "
             f"unexpected {sorted(set(found) - set(expected))}, missing {sorted(set(expected) - set(found))}")
    for name in added:
        if clock_source(new, name) != ("port", "clk"):
            fail(f"new register {name} is clocked by {clock_source(new, name)}; only ungated clk registers are handled")

    locations = def_locations(arguments.def_path)

    # released nets by signature, for reuse
    by_signature = {}
    for bit in old.driver:
        driver = old.driver[bit]
        if driver[0] and (old.cells[driver[0]]["kind"] == "clock_gate" or is_spare(driver[0])):
            continue
        by_signature.setdefault(old_simulator.value(bit), []).append(bit)

    edits = {"add": [], "connect": [], "remove": [], "nets": []}
    old_bits_by_name = {}
    for bit in old.driver:
        old_bits_by_name.setdefault(old.net_name(bit), []).append(bit)
    realized = {}
    counter = [0]
    reused = []

    def new_net():
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        edits["nets"].append(name)
        return name

    def driver_location(bit):
        driver = old.driver.get(bit)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        return None

    def realize(bit, near):
        if bit in ("0", "1"):
            fail("a constant in a copied cone is not handled")
        if bit in realized:
            return realized[bit]
        driver = new.driver[bit]
        if driver[0] == "":
            result = old.net_name(buffered_input(old, driver[1]))
        elif new.cells[driver[0]]["kind"] == "sequential":
            if driver[0] in added:
                result = f"{driver[0]}_{driver[1]}"
            else:
                result = old.net_name(old.cells[driver[0]]["pins"][driver[1]][1][0])
        elif new.cells[driver[0]]["kind"] != "logic":
            fail(f"{driver[0]} ({new.cells[driver[0]]['type']}) in a copied cone is not handled")
        else:
            result = None
            candidates = by_signature.get(new_simulator.value(bit), [])
            # the next state of an unchanged register is the same function in both netlists, which the
            # endpoint comparison has checked and sign-off's equivalence check proves
            for load_name, load_pin, _ in new.loads.get(bit, []):
                if (load_pin == "D" and new.cells[load_name]["kind"] == "sequential" and load_name in old.cells
                        and old.cells[load_name]["kind"] == "sequential" and load_name not in changed):
                    result = old.net_name(next_state_bit(old, load_name))
                    reused.append((result, f"next state of the unchanged register {load_name}"))
                    realized[bit] = result
                    return result
            # nets that the released cones of the endpoints read come first, then the nearest
            candidates = sorted(candidates, key=lambda b: (b not in preferred,
                                                           math.dist(driver_location(b) or (1e9, 1e9), near or (0, 0))))
            for candidate in candidates[:60]:
                method = cones_equal(old, new, library, candidate, bit)
                if method:
                    result = old.net_name(candidate)
                    reused.append((result, method))
                    break
            if result is None:
                cell = new.cells[driver[0]]
                counter[0] += 1
                name = f"eco_cell_{counter[0]}"
                pins = {}
                for pin, (direction, bits) in cell["pins"].items():
                    if direction == "output":
                        pins[pin] = new_net()
                        result = pins[pin]
                    else:
                        pins[pin] = realize(bits[0], near)
                edits["add"].append({"name": name, "master": cell["type"], "pins": pins})
                for pin, (direction, bits) in cell["pins"].items():
                    if direction == "output":
                        realized[bits[0]] = pins[pin]
                return realized[bit]
        realized[bit] = result
        return result

    # the pin at the head of an endpoint's buffer chain keeps the released buffers
    def chain_head(name, pin):
        bit = old.cells[name]["pins"][pin][1][0] if name else old.ports[pin][1]
        head = (name, pin)
        while True:
            driver = old.driver.get(bit)
            if driver is None or driver[0] == "" or not is_buffer(old, driver[0]):
                return head, bit
            if len(old.loads.get(bit, [])) != 1:
                return head, bit
            inputs = [(p, bits[0]) for p, (d, bits) in old.cells[driver[0]]["pins"].items() if d != "output"]
            head = (driver[0], inputs[0][0])
            bit = inputs[0][1]

    # the inputs of the released cones that the patch replaces
    preferred = set()
    for bit in [next_state_bit(old, name) for name in changed] + [old.ports[label][1] for label in outputs]:
        cells, _ = cone(old, bit, CONE_LIMIT)
        for cell in cells or []:
            for pin, (direction, bits) in old.cells[cell]["pins"].items():
                if direction != "output":
                    preferred.update(bits)

    dropped = []

    for name in changed:
        near = locations.get(name)
        net = realize(next_state_bit(new, name), near)
        (cell, pin), old_bit = chain_head(name, "D")
        edits["connect"].append([cell, pin, net])
        dropped.append(old_bit)
    for label in outputs:
        (cell, pin), old_bit = chain_head("", label)
        near = locations.get(cell)
        net = realize(new.ports[label][1], near)
        if cell == "":
            fail(f"output {label} has no buffer to reconnect")
        edits["connect"].append([cell, pin, net])
        dropped.append(old_bit)

    # released scan chains, traced from each scan_in port through buffers and QN to SI links
    chain_of = {}
    lengths = {}
    for label, (direction, bit) in old.ports.items():
        if not label.startswith("scan_in"):
            continue
        chain = label
        position = 0
        current = bit
        for _ in range(100000):
            links = scan_links(old, current)
            if len(links) != 1:
                break
            flop = links[0][0]
            chain_of[flop] = (chain, position)
            position += 1
            current = old.cells[flop]["pins"]["QN"][1][0]
        lengths[chain] = position
    shortest = min(lengths.values())
    print(f"released chains: {len(lengths)}, {sum(lengths.values())} flops, lengths {shortest} to {max(lengths.values())}")

    # new registers as scan flops, on their sibling's clock leaf and inserted after a flop of that leaf
    # in one of the shortest chains, so that chain lengths still differ by at most one
    used_chains = set()
    for name in added:
        if name not in siblings:
            fail(f"{arguments.endpoints} names no sibling register for {name}")
        sibling = siblings[name]
        if sibling not in old.cells:
            fail(f"sibling {sibling} of {name} is not in the released netlist")
        near = locations[sibling]
        d_net = realize(next_state_bit(new, name), near)
        neighbors = []
        for other, other_cell in old.cells.items():
            if other_cell["kind"] != "sequential" or "CLK" not in other_cell["pins"]:
                continue
            if other not in chain_of or math.dist(locations.get(other, (1e9, 1e9)), near) > NEIGHBOR_DISTANCE:
                continue
            if clock_source(old, other) != clock_source(old, sibling):
                continue
            chain = chain_of[other][0]
            if lengths[chain] != shortest or chain in used_chains:
                continue
            links = scan_links(old, other_cell["pins"]["QN"][1][0])
            if len(links) == 1:
                neighbors.append((math.dist(locations[other], near), other, links[0]))
        if not neighbors:
            fail(f"no flop of the clock of {sibling} within {NEIGHBOR_DISTANCE} um lies in a chain of {shortest} flops")
        _, neighbor, successor = min(neighbors)
        leaf = old.cells[neighbor]["pins"]["CLK"][1][0]
        chain = chain_of[neighbor][0]
        used_chains.add(chain)
        pins = old.cells[neighbor]["pins"]
        qn_net = f"{name}_QN"
        edits["nets"].append(qn_net)
        # the link's hold buffers now lead into the new flop, which drives the old successor directly
        successor_name, link_bit = successor
        edits["add"].append({"name": name, "master": SCAN_FLOP, "near": [round(near[0], 3), round(near[1], 3)],
                             "pins": {"CLK": old.net_name(leaf), "SE": old.net_name(pins["SE"][1][0]),
                                      "SI": old.net_name(link_bit), "D": d_net, "QN": qn_net}})
        edits["connect"].append([successor_name, "SI", qn_net])
        successor = (successor_name, "SI")
        edits.setdefault("chains", []).append({"register": name, "chain": chain, "after": neighbor,
                                               "before": successor[0], "position": chain_of[neighbor][1] + 1,
                                               "length": lengths[chain] + 1})
        print(f"new register {name} beside {sibling}: clock {old.net_name(leaf)}, {chain} after {neighbor} "
              f"(position {chain_of[neighbor][1] + 1} of {lengths[chain] + 1})")

    # released gates left without a load
    connected_away = {(cell, pin) for cell, pin, _ in edits["connect"]}
    reused_names = {name for name, _ in reused} | {pin_net for add in edits["add"] for pin_net in add["pins"].values()}
    load_count = {bit: [l for l in loads if (l[0], l[1]) not in connected_away] for bit, loads in old.loads.items()}
    removed_cells = set()
    work = list(dropped)
    while work:
        bit = work.pop()
        if old.net_name(bit) in reused_names:
            continue
        if load_count.get(bit):
            continue
        driver = old.driver.get(bit)
        if driver is None or driver[0] == "" or driver[0] in removed_cells:
            continue
        cell = old.cells[driver[0]]
        if cell["kind"] != "logic":
            continue
        outputs_live = [b for p, (d, bits) in cell["pins"].items() if d == "output" for b in bits
                        if load_count.get(b) or old.net_name(b) in reused_names]
        if outputs_live:
            continue
        removed_cells.add(driver[0])
        for pin, (direction, bits) in cell["pins"].items():
            if direction != "output":
                for input_bit in bits:
                    load_count[input_bit] = [l for l in load_count.get(input_bit, []) if l[0] != driver[0]]
                    work.append(input_bit)
    edits["remove"] = sorted(removed_cells)

    summary = {"added_cells": len(edits["add"]), "removed_cells": len(edits["remove"]),
               "reused_nets": len(reused), "reconnected_pins": len(edits["connect"])}
    edits["summary"] = summary
    with open(arguments.out, "w") as handle:
        json.dump(edits, handle, indent=1)
    print(" ".join(f"{key} {value}" for key, value in summary.items()))
    for add in edits["add"]:
        print(f"add {add['name']} {add['master']} " + " ".join(f"{p}={n}" for p, n in sorted(add["pins"].items())))
    for cell, pin, net in edits["connect"]:
        print(f"connect {cell}/{pin} to {net}")
    for name in edits["remove"]:
        print(f"remove {name} {old.cells[name]['type']}")
    for name, method in reused:
        print(f"reuse {name}: {method}")


if __name__ == "__main__":
    main()
