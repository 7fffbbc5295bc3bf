import argparse
import collections
import math
import os
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "eco"))
from check_floorplan import Report, plain  # noqa: E402
from check_spares import base, center, find_groups, is_free, verdict  # noqa: E402
from map_spares import LEVELS, EditError, Names, mean, net_points, pin_point, read_edits, read_report  # noqa: E402


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"FAIL: {path} holds no block")
    return block


def pin_name(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def net_name(net):
    return plain(net.getName()) if net is not None else "no net"


class Side:
    """One database with its spares and names."""

    def __init__(self, block):
        self.block = block
        self.names = Names(block)
        self.groups, _ = find_groups(block)
        self.group_of = {plain(inst.getName()): group for group in self.groups for inst in group.cells}
        self.tie_nets = {net.getId(): (group.number, level) for group in self.groups for level in LEVELS
                         for net in [group.tie_net(level)] if net is not None}

    def inst(self, name):
        try:
            return self.names.inst(name)
        except EditError:
            return None

    def net(self, name):
        try:
            return self.names.net(name)
        except EditError:
            return None

    def connections(self):
        found = collections.defaultdict(set)
        for inst in self.block.getInsts():
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    found[plain(iterm.getNet().getName())].add(pin_name(iterm))
        for bterm in self.block.getBTerms():
            if bterm.getNet() is not None:
                found[plain(bterm.getNet().getName())].add(f"port {plain(bterm.getName())}")
        for net in self.block.getNets():
            found.setdefault(plain(net.getName()), set())
        return found


def check_cells(report, before, after):
    faults = []
    old = {inst.getName(): inst for inst in before.block.getInsts()}
    new = {inst.getName(): inst for inst in after.block.getInsts()}
    for name in sorted(set(old) - set(new)):
        faults.append(f"{plain(name)}: released, not in the ECO's database")
    for name in sorted(set(new) - set(old)):
        faults.append(f"{plain(name)}: added")
    for name in sorted(set(old) & set(new)):
        a, b = old[name], new[name]
        was = (a.getMaster().getName(), a.getOrigin(), a.getOrient(), a.getPlacementStatus())
        now = (b.getMaster().getName(), b.getOrigin(), b.getOrient(), b.getPlacementStatus())
        if was != now:
            faults.append(f"{plain(name)}: {was} when released, {now} now")
    return verdict(report, faults, f"cells: all {len(old):,} released cells kept master, place, orientation and "
                                   f"status, none added")


def check_rows(report, edits, rows, before):
    faults = []
    by_label = collections.defaultdict(list)
    for row in rows:
        by_label[row["label"]].append(row)
    for cell in edits.cells:
        found = by_label.get(cell.label, [])
        if not found:
            faults.append(f"{cell.label} (line {cell.line}): on no spare in the mapping report")
        elif len(found) > 1:
            faults.append(f"{cell.label}: on {len(found)} spares ({', '.join(r['spare'] for r in found)})")
    for label in sorted(set(by_label) - {cell.label for cell in edits.cells}):
        faults.append(f"{label}: in the mapping report, not in the edit list")
    for cell in edits.cells:
        for row in by_label.get(cell.label, [])[:1]:
            spare = row["spare"]
            group = before.group_of.get(spare)
            inst = before.inst(spare)
            if group is None or inst is None:
                faults.append(f"{cell.label}: {spare} is not a released spare")
            elif base(inst.getMaster()) != cell.type:
                faults.append(f"{cell.label}: {spare} is a {base(inst.getMaster())}, not a {cell.type}")
            elif not is_free(inst, group):
                faults.append(f"{cell.label}: {spare} was not free when released")
            elif str(group.number) != row["group"]:
                faults.append(f"{cell.label}: {spare} is in group {group.number}, not {row['group']} as reported")
    mapped = sum(1 for cell in edits.cells if len(by_label.get(cell.label, [])) == 1)
    ok = verdict(report, faults, f"spares: each of the {len(edits.cells)} edit-list cells on exactly one spare "
                                 f"that was a free spare of its type when released")

    uses = collections.Counter(row["spare"] for row in rows)
    twice = [f"{spare}: used {count} times ({', '.join(r['label'] for r in rows if r['spare'] == spare)})"
             for spare, count in sorted(uses.items()) if count > 1]
    return verdict(report, twice, f"no spare used twice ({mapped} mapped)") and ok


def check_nearest(report, edits, rows, before):
    """Replays the choice of each spare from the released database in the reported order of passes."""
    dbu = before.block.getDbUnitsPerMicron()
    row_of = {row["label"]: row for row in rows}
    cells = [cell for cell in edits.cells if cell.label in row_of]
    if len(cells) != len(edits.cells):
        report.check(False, "nearest: not replayed, since a cell has no row")
        return False
    faults = []
    try:
        order = sorted(cells, key=lambda cell: (int(row_of[cell.label]["pass"]), cell.line))
    except ValueError:
        report.check(False, "nearest: not replayed, since a pass is not a number")
        return False
    moved = collections.defaultdict(list)
    for name, pin, net, _ in edits.moves:
        inst = before.inst(name)
        iterm = inst.findITerm(pin) if inst is not None else None
        if iterm is not None and before.net(net) is None:
            moved[net].append(pin_point(iterm))

    free = collections.defaultdict(list)
    for group in before.groups:
        for inst in group.cells:
            if is_free(inst, group):
                free[base(inst.getMaster())].append((group, plain(inst.getName())))
    mapped = {}
    for cell in order:
        row = row_of[cell.label]
        number = int(row["pass"])
        old = [net for net in (before.net(name) for name in cell.pins.values() if name not in LEVELS + ("chain",))
               if net is not None]
        if old:
            points = [p for net in {n.getId(): n for n in old}.values() for p in net_points(net)]
            earliest = 1
        else:
            points, earliest = [], None
            for name in set(cell.pins.values()) - set(LEVELS) - {"chain"}:
                points += moved.get(name, [])
                earliest = 2 if moved.get(name) else earliest
                for label, (spare_pass, point) in mapped.items():
                    if name in edits_nets(edits, label) and spare_pass < number:
                        points.append(point)
                        earliest = min(earliest or spare_pass + 1, spare_pass + 1)
        if earliest != number or not points:
            faults.append(f"{cell.label}: reported in pass {number}, due in pass {earliest}")
            continue
        x, y = mean(points)
        try:
            reported = tuple(float(v) for v in row["target_um"].split(","))
        except ValueError:
            reported = ()
        if len(reported) != 2 or math.dist((x / dbu, y / dbu), reported) > 0.002:
            faults.append(f"{cell.label}: target ({x / dbu:.3f}, {y / dbu:.3f}) um, reported {row['target_um']}")

        options = free.get(cell.type, [])
        chosen = next((option for option in options if option[1] == row["spare"]), None)
        if chosen is None:
            faults.append(f"{cell.label}: {row['spare']} not free when its turn came")
            continue
        nearest = min(math.dist(group.center(), (x, y)) for group, _ in options)
        if math.dist(chosen[0].center(), (x, y)) > nearest + 1:
            away = math.dist(chosen[0].center(), (x, y)) / dbu
            faults.append(f"{cell.label}: group {chosen[0].number} is {away:.3f} um from the target, a group with "
                          f"a free {cell.type} {nearest / dbu:.3f} um")
        options.remove(chosen)
        mapped[cell.label] = (number, center(before.inst(row["spare"]).getBBox()))
    return verdict(report, faults, f"nearest: all {len(cells)} targets and passes replayed from the released "
                                   f"database, each spare in the nearest group that still held its type")


def edits_nets(edits, label):
    cell = next(cell for cell in edits.cells if cell.label == label)
    return set(cell.pins.values())


def check_pins(report, edits, rows, after):
    wrong, tied, levels = [], [], []
    named = inputs = held = 0
    spare_of = {row["label"]: row["spare"] for row in rows}
    for cell in edits.cells:
        inst = after.inst(spare_of.get(cell.label, ""))
        if inst is None:
            wrong.append(f"{cell.label}: spare {spare_of.get(cell.label, 'none')} not in the ECO's database")
            continue
        group = after.group_of.get(plain(inst.getName()))
        for pin, name in cell.pins.items():
            iterm = inst.findITerm(pin)
            if name == "chain":
                continue
            actual = iterm.getNet() if iterm is not None else None
            where = f"{cell.label} {pin_name(iterm) if iterm else plain(inst.getName()) + '/' + pin}"
            if name in LEVELS:
                held += 1
                want = group.tie_net(name) if group else None
                if want is None or actual is None or actual.getId() != want.getId():
                    levels.append(f"{where}: on {net_name(actual)}, not the tie-{name} net of its own group")
                continue
            named += 1
            inputs += iterm is not None and iterm.isInputSignal()
            want = after.net(name)
            if actual is not None and actual.getId() in after.tie_nets and iterm.isInputSignal():
                tied.append(f"{where}: left on {net_name(actual)}, not on {name}")
                continue
            if want is None:
                wrong.append(f"{where}: no net {name} in the ECO's database")
            elif actual is None or actual.getId() != want.getId():
                wrong.append(f"{where}: on {net_name(actual)}, not {name}")

    moved = 0
    for name, pin, net, line in edits.moves:
        inst = after.inst(name)
        iterm = inst.findITerm(pin) if inst is not None else None
        want = after.net(net)
        moved += 1
        if iterm is None:
            wrong.append(f"line {line}: no pin {name}/{pin} in the ECO's database")
        elif want is None or iterm.getNet() is None or iterm.getNet().getId() != want.getId():
            wrong.append(f"line {line}: {pin_name(iterm)} on {net_name(iterm.getNet())}, not {net}")

    ok = verdict(report, wrong, f"connections: all {named} named spare pins and {moved} moved pins on their nets")
    ok &= verdict(report, tied, f"tie nets: none of the {inputs} spare inputs named with a net left on a tie net")
    return verdict(report, levels, f"high and low: all {held} inputs held constant on their own group's tie net") and ok


def check_dead(report, edits, rows, after):
    faults = []
    by_name = {row["instance"]: row for row in rows}
    for name, line in edits.dead:
        inst = after.inst(name)
        row = by_name.get(plain(name))
        if inst is None:
            faults.append(f"line {line}: no instance {name} in the ECO's database")
            continue
        if row is None:
            faults.append(f"{plain(name)}: dead on line {line}, not in the mapping report")
            continue
        group = next((g for g in after.groups if str(g.number) == row["group"]), None)
        low = group.tie_net("low") if group else None
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and (low is None or net is None or net.getId() != low.getId()):
                faults.append(f"{pin_name(iterm)}: on {net_name(net)}, not on the tie-low net of group {row['group']}")
            elif iterm.isOutputSignal() and net is not None:
                faults.append(f"{pin_name(iterm)}: drives {net_name(net)}, not open")
    extra = sorted(set(by_name) - {plain(name) for name, _ in edits.dead})
    faults += [f"{name}: dead in the mapping report, not in the edit list" for name in extra]
    return verdict(report, faults, f"dead gates: {len(edits.dead)} of {len(edits.dead)} with inputs on a tie-low net "
                                   f"and output open")


def check_chain(report, edits, rows, cells, before, after):
    faults = []
    by_label = {row["label"]: row for row in rows}
    spare_of = {row["label"]: row["spare"] for row in cells}
    for label, line in edits.chains:
        row = by_label.get(label)
        if row is None:
            faults.append(f"{label}: chained on line {line}, not in the mapping report")
            continue
        if row["spare"] != spare_of.get(label):
            faults.append(f"{label}: chained as {row['spare']}, mapped onto {spare_of.get(label)}")
        spare, flop, driver = (after.inst(row[key]) for key in ("spare", "flop", "driver"))
        old_flop, old_driver = before.inst(row["flop"]), before.inst(row["driver"])
        if None in (spare, flop, driver, old_flop, old_driver):
            faults.append(f"{label}: spare, flop or driver of the report not in both databases")
            continue

        def on(inst, pin, name):
            net = inst.findITerm(pin).getNet()
            return net is not None and plain(net.getName()) == name

        def driven(side_inst, name, side):
            net = side.net(name)
            drivers = [i for i in net.getITerms() if i.isOutputSignal()] if net is not None else []
            return len(drivers) == 1 and drivers[0].getInst().getId() == side_inst.getId()

        if not on(old_flop, "SI", row["link"]) or not driven(old_driver, row["link"], before):
            faults.append(f"{label}: when released, {row['flop']}/SI was not on {row['link']} "
                          f"driven by {row['driver']}")
        if not on(spare, "SI", row["link"]) or not driven(driver, row["link"], after):
            faults.append(f"{label}: {row['spare']}/SI not on {row['link']} driven by {row['driver']}")
        if not on(spare, "QN", row["flop_si"]) or not on(flop, "SI", row["flop_si"]):
            faults.append(f"{label}: {row['flop']}/SI not on {row['flop_si']}, the net of {row['spare']}/QN")
        if not on(spare, "SE", row["se"]) or not on(flop, "SE", row["se"]):
            faults.append(f"{label}: {row['spare']}/SE not on {row['se']} with {row['flop']}/SE")
    extra = sorted(set(by_label) - {label for label, _ in edits.chains})
    faults += [f"{label}: chained in the mapping report, not in the edit list" for label in extra]
    return verdict(report, faults, f"chain: {len(edits.chains)} of {len(edits.chains)} inserted flops between the "
                                   f"reported driver and flop")


def check_rest(report, rows, before, after):
    used = {row["spare"] for row in rows}
    faults, free = [], 0
    for group in after.groups:
        for inst in group.cells:
            name = plain(inst.getName())
            kind = base(inst.getMaster())
            if name in used:
                if inst.isDoNotTouch():
                    faults.append(f"{name}: used and still dont_touch")
                old = before.inst(name)
                for iterm in inst.getITerms():
                    if iterm.getMTerm().getSigType() != "CLOCK" or old is None:
                        continue
                    was = old.findITerm(iterm.getMTerm().getName()).getNet()
                    if net_name(was) != net_name(iterm.getNet()):
                        faults.append(f"{pin_name(iterm)}: on {net_name(iterm.getNet())}, "
                                      f"when released on {net_name(was)}")
            elif kind not in ("TIEHIx1", "TIELOx1"):
                free += 1
                if not is_free(inst, group):
                    faults.append(f"{name}: not in the mapping report but not free")
    return verdict(report, faults, f"other spares: all {free} spares not in the mapping report still free, "
                                   f"the used ones off dont_touch with their clock pins as released")


def check_nets(report, listed, before, after):
    was, now = before.connections(), after.connections()
    differ = {name for name in set(was) | set(now) if was.get(name) != now.get(name)}
    listed = set(listed)
    faults = [f"{name}: connections changed, not in the report's list" for name in sorted(differ - listed)]
    faults += [f"{name}: in the report's list, connections as released" for name in sorted(listed - differ)]
    for name in sorted(differ & listed):
        net = after.net(name)
        if net is None:
            continue
        if net.isDoNotTouch():
            faults.append(f"{name}: changed and still dont_touch")
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        drivers += [b for b in net.getBTerms() if b.getIoType() in ("INPUT", "INOUT")]
        loads = [i for i in net.getITerms() if i.isInputSignal()] + \
                [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        if len(drivers) > 1 or (loads and not drivers):
            faults.append(f"{name}: {len(drivers)} drivers, {len(loads)} loads")
    return verdict(report, faults, f"nets: {len(differ)} nets changed, each on the report's list with at most one "
                                   f"driver and none left undriven")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="released final database")
    parser.add_argument("--after", required=True, help="the ECO's final database")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True, help="mapping report of eco/map_spares.py")
    args = parser.parse_args()
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no database {path}")
    try:
        edits = read_edits(args.edits)
        sections = read_report(args.report)
    except EditError as error:
        sys.exit(f"FAIL: {error}")

    before, after = Side(load(args.before)), Side(load(args.after))
    if not before.groups:
        sys.exit(f"FAIL: no spare groups in {args.before}")
    report = Report()
    passed = {
        "cells": check_cells(report, before, after),
        "spares": check_rows(report, edits, sections["cells"], before),
        "nearest": check_nearest(report, edits, sections["cells"], before),
        "pins": check_pins(report, edits, sections["cells"], after),
        "dead": check_dead(report, edits, sections["dead"], after),
        "chain": check_chain(report, edits, sections["chain"], sections["cells"], before, after),
        "spare state": check_rest(report, sections["cells"], before, after),
        "nets": check_nets(report, sections["changed"], before, after),
    }
    print(f"{len(edits.cells)} cells, {len(edits.moves)} moved pins, {len(edits.dead)} dead gates, "
          f"{len(edits.chains)} chained flops, {len(sections['changed'])} nets changed")
    failed = [name for name, ok in passed.items() if not ok]
    if failed:
        sys.exit(f"FAIL: {len(report.failures)} findings in {len(failed)} of {len(passed)} checks "
                 f"({', '.join(failed)})")
    print("PASS")


if __name__ == "__main__":
    main()
