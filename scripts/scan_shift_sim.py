"""Trace the scan chains of a gate-level netlist and shift a random sequence through them in simulation."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CELL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
DESIGN = "cozad_ntt"
PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.1


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise Failure("netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, want):
        token = self.next()
        if token != want:
            raise Failure(f"netlist: expected {want!r}, found {token!r} at token {self.position}")

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.next()
        self.expect("module")
        if self.next() != DESIGN:
            raise Failure(f"netlist: first module is not {DESIGN}")
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure(f"netlist: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.next()
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = (kind, width)
            if self.next() == ";":
                return

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            found = []
            while True:
                found.extend(self.expression())
                if self.next() == "}":
                    return found
        if "'" in token:
            size, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
            return [f"const{d}" for d in digits.zfill(int(size))[-int(size):]]
        if self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if int(index) >= low else 1
                return [f"{token}[{i}]" for i in range(int(index), low + step, step)]
            self.expect("]")
            return [f"{token}[{index}]"]
        return self.bits(token)

    def instance(self, cell):
        name = self.next()
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise Failure(f"netlist: instance {name} of {cell}: unexpected {token!r}")
            pin = self.next()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))


def module_ports(text):
    """Pin directions of every module in a model file, Verilog-1995 or ANSI style."""
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*)", match.group(2)):
            names = re.sub(r"\b(logic|wire|reg)\b|\[[^]]*\]", " ", declaration.group(2))
            for name in re.findall(r"[A-Za-z_]\w*", names):
                directions[name] = declaration.group(1)
        found[match.group(1)] = directions
    return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Graph:
    def __init__(self, netlist, directions):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.cells = {}
        for name, (kind, width) in netlist.ports.items():
            for bit in netlist.bits(name):
                if kind == "input":
                    self.drivers[bit].append(("port", bit))
                else:
                    self.outputs[bit].append(bit)
        missing = set()
        for cell, name, pins in netlist.instances:
            self.cells[name] = (cell, pins)
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise Failure(f"{cell} has no pin {pin} in the models")
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit].append((name, pin))
                    else:
                        self.loads[bit].append((name, pin))
        if missing:
            raise Failure(f"no model for {sorted(missing)[:5]}")
        for index, (left, right) in enumerate(netlist.assigns):
            self.drivers[left].append((f"assign {index}", "Y"))
            self.loads[right].append((f"assign {index}", left))

    def output_net(self, name, pin):
        bits = self.cells[name][1].get(pin, [])
        return bits[0] if bits else None

    def successors(self, net):
        """Nets one buffer, inverter or assign further on, with the inversion."""
        for name, pin in self.loads[net]:
            if name.startswith("assign"):
                yield pin, 0
                continue
            cell = self.cells[name][0]
            if pin == "A" and cell.startswith(BUFFERS + INVERTERS):
                following = self.output_net(name, "Y")
                if following:
                    yield following, int(cell.startswith(INVERTERS))

    def scan_inputs(self, net):
        return [name for name, pin in self.loads[net] if pin == "SI" and self.cells[name][0].startswith("SDF")]

    def next_link(self, net, end_port):
        """The one scan input or the chain's output port that a net reaches through buffers and inverters."""
        parents = {net: None}
        parity = {net: 0}
        todo = [net]
        reached = []
        while todo:
            current = todo.pop()
            for flop in self.scan_inputs(current):
                reached.append(("flop", flop, current))
            for port in self.outputs[current]:
                if port.startswith("scan_out"):
                    reached.append(("port", port, current))
            for following, inverts in self.successors(current):
                if following not in parents:
                    parents[following] = current
                    parity[following] = parity[current] ^ inverts
                    todo.append(following)
        if not reached:
            raise Failure(f"{plain(net)} reaches no scan input and no scan output")
        if len(reached) > 1:
            names = ", ".join(plain(r[1]) for r in reached[:3])
            raise Failure(f"{plain(net)} branches to {names}")
        kind, target, last = reached[0]
        if kind == "port" and target != end_port:
            raise Failure(f"{plain(net)} reaches {target}")
        hop = last
        while hop is not None:
            if len(self.drivers[hop]) != 1:
                names = ", ".join(plain(d[0]) for d in self.drivers[hop][:3])
                raise Failure(f"net {plain(hop)} has {len(self.drivers[hop])} drivers ({names})")
            hop = parents[hop]
        return kind, target, parity[last]


def trace(graph, chain):
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        kind, target, inverts = graph.next_link(net, end)
        inversions += inverts
        if kind == "port":
            return flops, inversions % 2
        if target in seen:
            raise Failure(f"loops back to {plain(target)}")
        seen.add(target)
        flops.append(target)
        net = graph.output_net(target, "QN")
        if net is not None:
            inversions += 1
        else:
            net = graph.output_net(target, "Q")
        if net is None:
            raise Failure(f"{plain(target)} drives nothing")


def cell_models(models, out, vts):
    """The platform's RVT models under each threshold's name, with a clock-to-output delay on the flip-flops."""
    names = [f"asap7sc7p5t_{family}_RVT_TT_" for family in CELL_FILES]
    files = sorted(f for f in os.listdir(models) if f.startswith(tuple(names)))
    if len(files) != len(CELL_FILES):
        raise Failure(f"expected {len(CELL_FILES)} model files in {models}, found {files}")
    files.append("empty.v")
    text = "\n".join(open(os.path.join(models, f)).read() for f in files)

    # zero-delay clock buffers would let shift data race the clock, so flip-flop outputs take 100 ps
    def delayed(match):
        module = match.group(0)
        if re.match(r"module\s+(DFF|SDF)", module):
            module = re.sub(r"\bbuf \((QN?),", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1,", module)
        return module

    text = re.sub(r"\bmodule\s+\w+.*?\bendmodule", delayed, text, flags=re.S)
    if f"buf #({CLOCK_TO_OUTPUT_NS})" not in text:
        raise Failure("no flip-flop output found to delay in the models")
    path = os.path.join(out, "cells.v")
    with open(path, "w") as handle:
        for vt in sorted(vts):
            handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
    directions = module_ports(text)
    return path, {cell.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"): pins for cell, pins in directions.items() for vt in vts}


def testbench(netlist, out, cycles, chains):
    lines = ["// generated by scripts/scan_shift_sim.py", "`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for name, (kind, width) in sorted(netlist.ports.items()):
        size = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} {size}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{chains - 1}:0] words [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {DESIGN} dut ({', '.join(connections)});",
        "",
        f"  always #{PERIOD_NS / 2} clk = !clk;",
        "",
        "  initial begin",
        '    $readmemb("scan_in.txt", words);',
        '    log = $fopen("scan_out.txt", "w");',
    ]
    held = {"clk": 0, "test_mode": 1, "scan_en": 1, "rst_n": 1, "s_axi_aresetn": 1}
    for name, (kind, width) in sorted(netlist.ports.items()):
        if kind == "input":
            lines.append(f"    {name} = {held.get(name, 0)};")
    lines += [
        "    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        '      $fdisplay(log, "%b", scan_out);',
        "      scan_in = words[cycle];",
        "      axi_clk_en = !axi_clk_en;",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def measured_delay(sent, seen, least):
    """The one delay and inversion at which the output repeats the input, over at least `least` cycles."""
    cycles = len(sent)
    for delay in range(1, cycles - least + 1):
        for inverts in (0, 1):
            if all(seen[k] == str(int(sent[k - delay]) ^ inverts) for k in range(delay, cycles)):
                return delay, inverts
    return None


def simulate(netlist, cells_path, out, cycles, chains, seed, macro_model):
    tb_path = testbench(netlist, out, cycles, chains)
    generator = random.Random(seed)
    sent = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    with open(os.path.join(out, "scan_in.txt"), "w") as handle:
        for word in sent:
            handle.write("".join(str(bit) for bit in reversed(word)) + "\n")
    executable = os.path.join(out, "scan_shift.vvp")
    for stale in (executable, os.path.join(out, "scan_out.txt")):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["iverilog", "-g2012", "-Wno-timescale", "-Wno-implicit", "-s", "scan_shift_tb", "-o", executable,
               tb_path, os.path.abspath(netlist.path), cells_path, macro_model]
    started = time.time()
    with open(os.path.join(out, "compile.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            raise Failure(f"iverilog failed, see {out}/compile.log")
    compiled = time.time()
    with open(os.path.join(out, "simulation.log"), "w") as log:
        if subprocess.call(["vvp", "-n", os.path.abspath(executable)], cwd=out, stdout=log,
                           stderr=subprocess.STDOUT) != 0:
            raise Failure(f"vvp failed, see {out}/simulation.log")
    finished = time.time()
    rows = [line.strip() for line in open(os.path.join(out, "scan_out.txt"))]
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise Failure(f"simulation wrote {len(rows)} samples, expected {cycles} of {chains} bits")
    print(f"simulated {cycles} shift cycles: compile {compiled - started:.0f} s, run {finished - compiled:.0f} s")
    seen = [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]
    return [[word[chain] for word in sent] for chain in range(chains)], seen


def report(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--compare", type=int, default=128, help="cycles compared after the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macro-model", default="tb/fakeregfile_128x64.sv")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")

    try:
        if not os.path.isdir(models):
            raise Failure(f"no cell models at {models} (FLOW_HOME)")
        started = time.time()
        netlist = Netlist(args.netlist)
        vts = {cell.rsplit("_", 1)[1] for cell, _, _ in netlist.instances if "_ASAP7_75t_" in cell}
        cells_path, directions = cell_models(models, args.out, vts)
        directions.update(module_ports(open(args.macro_model).read()))
        graph = Graph(netlist, directions)
        print(f"parsed {len(netlist.instances)} instances in {time.time() - started:.0f} s")
    except (Failure, OSError) as error:
        report(False, f"cannot run: {error}")
        sys.exit(1)

    chains = {}
    failed = 0
    for chain in range(args.chains):
        try:
            chains[chain] = trace(graph, chain)
        except Failure as error:
            failed += not report(False, f"chain {chain}: trace breaks: {error}")
    # spare flops stay off the chains until a fix stitches one in; a stitched one is simulated with its chain
    scan_flops = [name for name, (cell, _) in graph.cells.items() if cell.startswith("SDF")]
    spares = {name for name in scan_flops if plain(name).startswith("spare_")}
    chained = {name for flops, _ in chains.values() for name in flops}
    functional = [name for name in scan_flops if name not in spares]
    on_chains = sum(name in chained for name in functional)
    failed += not report(on_chains == len(functional) and len(chains) == args.chains,
                         f"{on_chains} of {len(functional)} functional scan flops on {len(chains)} traced chains; "
                         f"{len(spares & chained)} of {len(spares)} spare flops stitched")
    lengths = [len(flops) for flops, _ in chains.values()]
    if lengths:
        failed += not report(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")

    cycles = max(lengths, default=len(functional) // args.chains) + args.compare
    try:
        sent, seen = simulate(netlist, cells_path, args.out, cycles, args.chains, args.seed, args.macro_model)
    except (Failure, OSError) as error:
        report(False, f"cannot simulate: {error}")
        sys.exit(1)

    for chain in range(args.chains):
        found = measured_delay(sent[chain], seen[chain], args.compare)
        shown = f"shifts through in {found[0]} cycles, {'inverted' if found[1] else 'true'}" if found \
            else f"no delay fits ({sum(bit not in '01' for bit in seen[chain][-args.compare:])} unknown of the last {args.compare})"
        if chain not in chains:
            failed += not report(False, f"chain {chain}: not traced; simulated {shown}")
            continue
        flops, inverts = chains[chain]
        traced = f"traced {len(flops)} flops, {'inverting' if inverts else 'non-inverting'}"
        failed += not report(found == (len(flops), inverts), f"chain {chain}: {traced}; simulated {shown}")

    if failed:
        sys.exit(f"FAIL: {failed} scan checks failed")
    print("PASS")


if __name__ == "__main__":
    main()
