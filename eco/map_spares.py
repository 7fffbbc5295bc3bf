import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, field

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import plain  # noqa: E402
from check_spares import MIX, TIES, VT, base, center, find_groups, is_free, tie_ids  # noqa: E402

FLOP = "SDFHx1"
TYPES = [cell for cell in MIX if cell not in TIES]
LEVELS = ("high", "low")
NEW_NET = re.compile(r"eco_\w+")
LABEL = re.compile(r"[A-Za-z_]\w*")
ORDER = ("Cells are mapped in passes. Pass 1 takes, in edit-list order, every cell with a pin on a released "
         "net, and its target point is the mean of the released pins on those nets. Each later pass takes, in "
         "edit-list order, the cells on new nets only that share a net with a cell mapped in an earlier pass or "
         "with a released pin moved there, and its target point is the mean of those spares and pins. A cell goes "
         "to the group with the nearest center that still holds a free spare of its type, and to that group's free "
         "spare nearest the target. Distances are straight lines from the target to the spare's center.")


class EditError(Exception):
    pass


@dataclass
class Cell:
    label: str
    type: str
    pins: dict
    line: int
    spare: object = None
    group: object = None
    target: tuple = None
    distance: float = 0.0
    pass_number: int = 0


@dataclass
class Edits:
    path: str
    cells: list = field(default_factory=list)
    moves: list = field(default_factory=list)
    dead: list = field(default_factory=list)
    chains: list = field(default_factory=list)


def read_edits(path):
    """The edit list as records; every fault of the file is raised at once, each with its line."""
    if not os.path.isfile(path):
        raise EditError(f"no edit list {path}")
    edits, faults = Edits(path), []
    labels, moved, chained = {}, {}, {}
    with open(path) as text:
        lines = text.read().splitlines()
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        keyword, values = words[0], words[1:]
        if keyword == "cell":
            if len(values) < 3:
                faults.append(f"{where}: cell takes a label, a type and its pins as PIN=NET")
                continue
            label, kind, pins = values[0], values[1], {}
            if not LABEL.fullmatch(label):
                faults.append(f"{where}: label {label} is not a plain name")
            elif label in labels:
                faults.append(f"{where}: label {label} also on line {labels[label].line}")
            if kind.endswith(VT):
                kind = kind[:-len(VT)]
            if kind in TIES:
                faults.append(f"{where}: {kind} holds its group's tie net; name high or low instead")
            elif kind not in TYPES:
                faults.append(f"{where}: {kind} is not a spare cell type ({', '.join(TYPES)})")
            for word in values[2:]:
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net or "=" in net:
                    faults.append(f"{where}: {word} is not PIN=NET")
                elif pin in pins:
                    faults.append(f"{where}: pin {pin} named twice")
                else:
                    pins[pin] = net
            cell = Cell(label, kind, pins, number)
            labels.setdefault(label, cell)
            edits.cells.append(cell)
        elif keyword == "pin":
            if len(values) != 3:
                faults.append(f"{where}: pin takes an instance, a pin and a net")
                continue
            key = (plain(values[0]), values[1])
            if key in moved:
                faults.append(f"{where}: {key[0]}/{key[1]} also moved on line {moved[key]}")
            if values[2] in LEVELS + ("chain",):
                faults.append(f"{where}: a released pin moves to a released net or a new eco_ net, not {values[2]}")
            moved.setdefault(key, number)
            edits.moves.append((values[0], values[1], values[2], number))
        elif keyword == "dead":
            if len(values) != 1:
                faults.append(f"{where}: dead takes one instance")
                continue
            edits.dead.append((values[0], number))
        elif keyword == "chain":
            if len(values) != 1:
                faults.append(f"{where}: chain takes one cell label")
                continue
            if values[0] in chained:
                faults.append(f"{where}: {values[0]} also chained on line {chained[values[0]]}")
            chained.setdefault(values[0], number)
            edits.chains.append((values[0], number))
        else:
            faults.append(f"{where}: {keyword} is not cell, pin, dead or chain")

    # lines that refer to each other
    dead = {}
    for name, number in edits.dead:
        if plain(name) in dead:
            faults.append(f"{path}:{number}: {name} also dead on line {dead[plain(name)]}")
        dead.setdefault(plain(name), number)
    for name, pin, net, number in edits.moves:
        if plain(name) in dead:
            faults.append(f"{path}:{number}: {name} is dead on line {dead[plain(name)]}, so none of its pins moves")
    for label, number in edits.chains:
        cell = labels.get(label)
        if cell is None:
            faults.append(f"{path}:{number}: no cell {label}")
        elif cell.type != FLOP:
            faults.append(f"{path}:{number}: {label} is of type {cell.type}; only an {FLOP} joins a chain")
    for cell in edits.cells:
        for pin, net in cell.pins.items():
            if net != "chain":
                continue
            if cell.type != FLOP or pin not in ("SI", "SE"):
                faults.append(f"{path}:{cell.line}: {pin}=chain, which only SI and SE of an {FLOP} can take")
            elif cell.label not in chained:
                faults.append(f"{path}:{cell.line}: {cell.label} has {pin}=chain but no chain line")
        if cell.label in chained and (cell.pins.get("SI"), cell.pins.get("SE")) != ("chain", "chain"):
            faults.append(f"{path}:{chained[cell.label]}: {cell.label} is chained, so it needs SI=chain SE=chain")
    if faults:
        raise EditError("\n".join(faults))
    if not (edits.cells or edits.moves or edits.dead):
        raise EditError(f"{path}: no edits")
    return edits


def index_names(objects):
    found = {}
    for item in objects:
        found.setdefault(plain(item.getName()), []).append(item)
    return found


class Names:
    """Nets and instances by their name as odb gives it or without the escapes."""

    def __init__(self, block):
        self.block = block
        self.nets = index_names(block.getNets())
        self.insts = index_names(block.getInsts())

    def find(self, name, exact, index, what):
        item = exact(name)
        if item is not None:
            return item
        items = index.get(plain(name), [])
        if len(items) > 1:
            raise EditError(f"{name} names {len(items)} {what}s")
        return items[0] if items else None

    def net(self, name):
        return self.find(name, self.block.findNet, self.nets, "net")

    def inst(self, name):
        return self.find(name, self.block.findInst, self.insts, "instance")


def signal_pins(master):
    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if master.getName().startswith(FLOP) and mterm.getSigType() == "CLOCK":
            continue
        pins[mterm.getName()] = mterm.getIoType()
    return pins


def is_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("D") is not None and any(m.getSigType() == "CLOCK" for m in master.getMTerms())


def is_scan_flop(inst):
    master = inst.getMaster()
    return is_flop(inst) and master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else center(iterm.getInst().getBBox())


def net_points(net):
    points = [pin_point(iterm) for iterm in net.getITerms()]
    points += [center(bterm.getBBox()) for bterm in net.getBTerms() if bterm.getBPins()]
    return points


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Mapper:
    def __init__(self, block, edits):
        self.block = block
        self.edits = edits
        self.dbu = block.getDbUnitsPerMicron()
        self.names = Names(block)
        self.groups, _ = find_groups(block)
        if not self.groups:
            raise EditError("no spare groups in the database")
        self.spares = {inst.getId(): group for group in self.groups for inst in group.cells}
        self.tie_nets = {net.getId(): (group, level) for group in self.groups for level in LEVELS
                         for net in [group.tie_net(level)] if net is not None}
        self.changed = {}
        self.new_nets = {}
        self.notes = []

    def where(self, line):
        return f"{self.edits.path}:{line}"

    def um(self, value):
        return value / self.dbu

    # names of the edit list against the database
    def resolve_net(self, name, line, faults):
        if name in LEVELS or name == "chain":
            return name
        if NEW_NET.fullmatch(name):
            if self.names.net(name) is not None:
                faults.append(f"{self.where(line)}: {name} is a new net by its name but exists in the database")
            return name
        if name.startswith("eco_"):
            faults.append(f"{self.where(line)}: new net {name} must be eco_ followed by letters, digits or _")
            return None
        try:
            net = self.names.net(name)
        except EditError as error:
            faults.append(f"{self.where(line)}: {error}")
            return None
        if net is None:
            faults.append(f"{self.where(line)}: no net {name} in the database")
        elif net.getSigType() in ("POWER", "GROUND"):
            faults.append(f"{self.where(line)}: {name} is a supply net; name high or low instead")
        elif net.getId() in self.tie_nets:
            faults.append(f"{self.where(line)}: {name} is a spare tie net; name high or low instead")
        return net

    def resolve_inst(self, name, line, faults):
        try:
            inst = self.names.inst(name)
        except EditError as error:
            faults.append(f"{self.where(line)}: {error}")
            return None
        if inst is None:
            faults.append(f"{self.where(line)}: no instance {name} in the database")
        elif inst.getId() in self.spares:
            faults.append(f"{self.where(line)}: {name} is a spare cell, which only a cell line takes")
            return None
        return inst

    def resolve(self):
        faults = []
        db = self.block.getDataBase()
        for cell in self.edits.cells:
            master = db.findMaster(cell.type + VT)
            if master is None:
                faults.append(f"{self.where(cell.line)}: no master {cell.type + VT}")
                continue
            pins = signal_pins(master)
            for pin in sorted(set(pins) - set(cell.pins)):
                faults.append(f"{self.where(cell.line)}: {cell.label} leaves {cell.type} pin {pin} unnamed")
            for pin in sorted(set(cell.pins) - set(pins)):
                clock = " (it keeps its clock net)" if cell.type == FLOP and pin == "CLK" else ""
                faults.append(f"{self.where(cell.line)}: {cell.type} has no signal pin {pin} to name{clock}")
            for pin, name in cell.pins.items():
                if pins.get(pin) == "OUTPUT" and name in LEVELS + ("chain",):
                    faults.append(f"{self.where(cell.line)}: output {pin} of {cell.label} cannot be {name}")
                cell.pins[pin] = self.resolve_net(name, cell.line, faults) or name

        self.moves = []
        for name, pin, net_name, line in self.edits.moves:
            inst = self.resolve_inst(name, line, faults)
            net = self.resolve_net(net_name, line, faults)
            if inst is None:
                continue
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getSigType() in ("POWER", "GROUND"):
                faults.append(f"{self.where(line)}: {plain(inst.getName())} has no signal pin {pin}")
                continue
            self.moves.append((iterm, net or net_name, line))

        self.dead = []
        for name, line in self.edits.dead:
            inst = self.resolve_inst(name, line, faults)
            if inst is None:
                continue
            if is_flop(inst) or any(m.getSigType() == "CLOCK" for m in inst.getMaster().getMTerms()):
                faults.append(f"{self.where(line)}: {name} is clocked; dead takes gates only")
            elif not any(i.isOutputSignal() for i in inst.getITerms()):
                faults.append(f"{self.where(line)}: {name} has no output to open")
            else:
                self.dead.append((inst, line))

        if faults:
            line = re.compile(r"^.*?:(\d+): ")
            faults.sort(key=lambda fault: int(line.match(fault).group(1)) if line.match(fault) else 0)
            raise EditError("\n".join(faults))

    # spares
    def free_spares(self):
        free = {}
        for group in self.groups:
            ties = tie_ids(group)
            for inst in group.cells:
                kind = base(inst.getMaster())
                if kind in TYPES and is_free(inst, group, ties):
                    free.setdefault(kind, []).append((group, inst))
        return free

    def choose(self, cell, free):
        options = free.get(cell.type, [])
        if not options:
            used = sum(1 for c in self.edits.cells if c.type == cell.type and c.spare is not None)
            raise EditError(f"{self.where(cell.line)}: no group holds a free {cell.type} for {cell.label} "
                            f"({used} taken by the cells before it)")
        x, y = cell.target
        group = min({g.number: g for g, _ in options}.values(),
                    key=lambda g: (math.dist(g.center(), (x, y)), g.number))
        inst = min((i for g, i in options if g is group),
                   key=lambda i: (math.dist(center(i.getBBox()), (x, y)), i.getName()))
        options.remove((group, inst))
        cell.spare, cell.group = inst, group
        cell.distance = self.um(math.dist(center(inst.getBBox()), (x, y)))

    def map_cells(self):
        free = self.free_spares()
        moved_to = {}
        for iterm, net, _ in self.moves:
            if isinstance(net, str):
                moved_to.setdefault(net, []).append(pin_point(iterm))

        waiting = []
        for cell in self.edits.cells:
            old = [net for net in cell.pins.values() if not isinstance(net, str)]
            if old:
                points = [point for net in {n.getId(): n for n in old}.values() for point in net_points(net)]
                if not points:
                    raise EditError(f"{self.where(cell.line)}: the released nets of {cell.label} have no placed pins")
                cell.target, cell.pass_number = mean(points), 1
                self.choose(cell, free)
            else:
                waiting.append(cell)

        number = 1
        while waiting:
            number += 1
            placed = dict((net, list(points)) for net, points in moved_to.items())
            for cell in self.edits.cells:
                if cell.spare is not None:
                    for net in cell.pins.values():
                        if isinstance(net, str) and net not in LEVELS:
                            placed.setdefault(net, []).append(center(cell.spare.getBBox()))
            ready = []
            for cell in waiting:
                points = [p for net in set(cell.pins.values()) if net not in LEVELS for p in placed.get(net, [])]
                if points:
                    cell.target, cell.pass_number = mean(points), number
                    ready.append(cell)
            if not ready:
                labels = ", ".join(f"{c.label} (line {c.line})" for c in waiting)
                raise EditError(f"{self.edits.path}: no target point for {labels}: their new nets reach no "
                                f"mapped cell and no moved released pin")
            for cell in ready:
                self.choose(cell, free)
                waiting.remove(cell)

    # connections
    def touch(self, net):
        if net is not None:
            net.setDoNotTouch(False)
            self.changed[net.getId()] = net

    def net_for(self, name):
        if not isinstance(name, str):
            return name
        if name not in self.new_nets:
            self.new_nets[name] = odb.dbNet_create(self.block, name)
        return self.new_nets[name]

    def move(self, iterm, net):
        old = iterm.getNet()
        if old is not None and net is not None and old.getId() == net.getId():
            return
        iterm.getInst().setDoNotTouch(False)
        self.touch(old)
        self.touch(net)
        if old is not None:
            iterm.disconnect()
        if net is not None:
            iterm.connect(net)
        now = iterm.getNet()
        if (now.getId() if now else None) != (net.getId() if net else None):
            raise EditError(f"odb left {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} on "
                            f"{plain(now.getName()) if now else 'no net'}")

    def nearest_group(self, inst):
        where = center(inst.getBBox())
        return min(self.groups, key=lambda g: (math.dist(g.center(), where), g.number))

    def connect(self):
        for name in sorted({n for c in self.edits.cells for n in c.pins.values() if isinstance(n, str)}
                           | {n for _, n, _ in self.moves if isinstance(n, str)}):
            if NEW_NET.fullmatch(name):
                self.net_for(name)

        for iterm, net, _ in self.moves:
            self.move(iterm, self.net_for(net))

        self.dead_groups = []
        for inst, _ in self.dead:
            group = self.nearest_group(inst)
            low = group.tie_net("low")
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    self.move(iterm, low)
                elif iterm.isOutputSignal():
                    self.move(iterm, None)
            self.dead_groups.append((inst, group))

        for cell in self.edits.cells:
            cell.spare.setDoNotTouch(False)
            for pin, name in cell.pins.items():
                if name == "chain":
                    continue
                net = cell.group.tie_net(name) if name in LEVELS else self.net_for(name)
                self.move(cell.spare.findITerm(pin), net)

        self.chain_rows = []
        for label, line in self.edits.chains:
            self.chain_rows.append(self.stitch(next(c for c in self.edits.cells if c.label == label), line))

    def stitch(self, cell, line):
        spare = cell.spare
        here = center(spare.getBBox())
        best = None
        for inst in self.block.getInsts():
            if inst.getId() == spare.getId() or not is_scan_flop(inst):
                continue
            link = inst.findITerm("SI").getNet()
            if link is None or any(b.getIoType() in ("INPUT", "INOUT") for b in link.getBTerms()):
                continue
            drivers = [i for i in link.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not is_flop(drivers[0].getInst()) or drivers[0].getInst().getId() == inst.getId():
                continue
            key = (math.dist(center(inst.getBBox()), here), inst.getName())
            if best is None or key < best[0]:
                best = (key, inst, link, drivers[0].getInst())
        if best is None:
            raise EditError(f"{self.where(line)}: no scan flop has its SI on a link driven by another flop")
        _, flop, link, driver = best
        output = spare.findITerm("QN").getNet()
        self.move(spare.findITerm("SI"), link)
        self.move(spare.findITerm("SE"), flop.findITerm("SE").getNet())
        self.move(flop.findITerm("SI"), output)
        return {"label": cell.label, "spare": spare, "link": link, "driver": driver, "flop": flop,
                "se": flop.findITerm("SE").getNet(), "output": output,
                "flop_um": self.um(math.dist(center(flop.getBBox()), here)),
                "driver_um": self.um(math.dist(center(driver.getBBox()), here))}

    # every changed net is left with one driver, or with nothing on it
    def verify(self):
        faults = []
        for net in self.changed.values():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            drivers = [f"{plain(i.getInst().getName())}/{i.getMTerm().getName()}"
                       for i in net.getITerms() if i.isOutputSignal()]
            drivers += [f"port {plain(b.getName())}" for b in net.getBTerms() if b.getIoType() in ("INPUT", "INOUT")]
            loads = [i for i in net.getITerms() if i.isInputSignal()]
            loads += [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            name = plain(net.getName())
            if len(drivers) > 1:
                faults.append(f"{name} has {len(drivers)} drivers ({', '.join(drivers)})")
            elif loads and not drivers:
                faults.append(f"{name} has {len(loads)} loads and no driver")
            elif drivers and not loads:
                self.notes.append(f"{name} is driven by {drivers[0]} and has no load")
            elif not drivers and not loads:
                self.notes.append(f"{name} has no pin left")
        for cell in self.edits.cells:
            if cell.type == FLOP and cell.label not in {label for label, _ in self.edits.chains}:
                self.notes.append(f"{cell.label} ({plain(cell.spare.getName())}) is on no scan chain")
        if faults:
            raise EditError("the edits leave these nets wrong:\n" + "\n".join(faults))


def map_spares(block, edits_path):
    """Map the edit list onto free spares of block and make its connections.

    Returns the mapper, whose cells, moves, dead gates and chain rows make the mapping, and the changed nets
    by name. The block is left changed in part when a fault is raised after the names were checked, so a
    caller must then drop it.
    """
    mapper = Mapper(block, read_edits(edits_path))
    mapper.resolve()
    mapper.map_cells()
    mapper.connect()
    mapper.verify()
    changed = {plain(net.getName()): net for net in mapper.changed.values()}
    return mapper, changed


# report
def table(title, header, rows):
    widths = [max(len(str(v)) for v in column) for column in zip(header, *rows)]
    lines = [title, ""]
    for values in [header] + rows:
        cells = [str(v).ljust(w) for v, w in zip(values[:-1], widths[:-1])] + [str(values[-1])]
        lines.append("  ".join(cells).rstrip())
    return lines + [""]


def write_report(path, mapper, changed, database):
    name = lambda item: plain(item.getName())  # noqa: E731
    lines = [f"spare mapping of {mapper.edits.path} onto {database}", ""]
    lines += [ORDER, ""]
    rows = []
    for cell in mapper.edits.cells:
        pins = []
        for pin, net in cell.pins.items():
            if net == "chain":
                actual = cell.spare.findITerm(pin).getNet()
                pins.append(f"{pin}={name(actual)}")
            elif net in LEVELS:
                pins.append(f"{pin}={net}:{name(cell.group.tie_net(net))}")
            else:
                pins.append(f"{pin}={net if isinstance(net, str) else name(net)}")
        x, y = cell.target
        rows.append([cell.label, cell.type, cell.pass_number, name(cell.spare), cell.group.number,
                     f"{mapper.um(x):.3f},{mapper.um(y):.3f}", f"{cell.distance:.3f}", " ".join(pins)])
    lines += table("cells", ["label", "type", "pass", "spare", "group", "target_um", "distance_um", "pins"], rows)

    rows = [[name(i.getInst()), i.getMTerm().getName(), net if isinstance(net, str) else name(net)]
            for i, net, _ in mapper.moves]
    lines += table("pins", ["instance", "pin", "net"], rows) if rows else ["pins", "", "none", ""]

    rows = [[name(inst), base(inst.getMaster()), group.number, name(group.tie_net("low"))]
            for inst, group in mapper.dead_groups]
    lines += table("dead", ["instance", "type", "group", "inputs_on"], rows) if rows else ["dead", "", "none", ""]

    rows = [[c["label"], name(c["spare"]), name(c["link"]), name(c["driver"]), f"{c['driver_um']:.3f}",
             name(c["flop"]), f"{c['flop_um']:.3f}", name(c["output"]), name(c["se"])] for c in mapper.chain_rows]
    header = ["label", "spare", "link", "driver", "driver_um", "flop", "flop_um", "flop_si", "se"]
    lines += table("chain", header, rows) if rows else ["chain", "", "none", ""]
    if rows:
        lines += ["Each inserted flop adds an inversion to the chain after it, since SDFHx1 has QN only.", ""]

    lines += ["notes", ""] + (mapper.notes or ["none"]) + [""]
    lines += [f"changed nets ({len(changed)})", ""] + sorted(changed) + [""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def read_report(path):
    """Sections of a mapping report as lists of rows, each a dict by column."""
    if not os.path.isfile(path):
        raise EditError(f"no mapping report {path}")
    with open(path) as text:
        lines = text.read().splitlines()
    columns = {"cells": 8, "pins": 3, "dead": 4, "chain": 9}
    sections = {}
    index = 0
    while index < len(lines):
        title = lines[index]
        if title in columns:
            body = []
            index += 2
            while index < len(lines) and lines[index]:
                body.append(lines[index])
                index += 1
            if body == ["none"]:
                sections[title] = []
            elif not body:
                raise EditError(f"{path}: section {title} is empty")
            else:
                header = body[0].split()
                if len(header) != columns[title]:
                    raise EditError(f"{path}: section {title} has {len(header)} columns, not {columns[title]}")
                rows = []
                for row in body[1:]:
                    values = row.split(None, len(header) - 1)
                    if len(values) != len(header):
                        raise EditError(f"{path}: section {title}: cannot read {row}")
                    rows.append(dict(zip(header, values)))
                sections[title] = rows
        elif title.startswith("changed nets ("):
            count = int(title[len("changed nets ("):-1])
            sections["changed"] = [line for line in lines[index + 2:index + 2 + count]]
            if len(sections["changed"]) != count or not all(sections["changed"]):
                raise EditError(f"{path}: changed nets lists fewer than {count} nets")
            index += 1 + count
        index += 1
    missing = [title for title in list(columns) + ["changed"] if title not in sections]
    if missing:
        raise EditError(f"{path}: no section {', '.join(missing)}")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.db):
        sys.exit(f"FAIL: no database {args.db}")

    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    try:
        mapper, changed = map_spares(block, args.edits)
    except EditError as error:
        sys.exit(f"FAIL: {error}")
    write_report(args.report, mapper, changed, args.db)
    design.writeDb(args.out)
    groups = len({cell.group.number for cell in mapper.edits.cells})
    print(f"{len(mapper.edits.cells)} cells on spares of {groups} groups, {len(mapper.moves)} pins moved, "
          f"{len(mapper.dead)} dead gates, {len(mapper.chain_rows)} flops stitched, {len(changed)} nets changed")
    for note in mapper.notes:
        print(f"note: {note}")


if __name__ == "__main__":
    main()
