"""Place the Keccak state, the bank operand and result registers and the through-bus ranks, and fix them."""

import bisect
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

KECCAK = re.compile(r"^u_keccak\.state_q\[(\d+)\]$")
BANK = re.compile(r"^banks\[(\d+)\]\.u_bank\.(rdata_q|wdata_q)\[(\d+)\]$")
RANK = re.compile(r"^u_l2\.(rank1_q|rank2_q)\[(\d+)\]$")
MACRO_PIN = {"rdata_q": "rdata_out", "wdata_q": "wdata_in"}
SLICES = 64
LANES = 25


def plain(name):
    return name.replace("\\", "")


def scripted_registers(block):
    """Each register the script places, by group: name -> instance."""
    found = {"keccak": {}, "bank": {}, "rank": {}}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if KECCAK.match(name):
            found["keccak"][name] = inst
        elif BANK.match(name):
            found["bank"][name] = inst
        elif RANK.match(name):
            found["rank"][name] = inst
    return found


class Sites:
    """Free sites on the rows, with the fixed cells already there."""

    def __init__(self, block, held=("FIRM", "LOCKED", "PLACED", "COVER")):
        self.rows = defaultdict(list)
        for row in block.getRows():
            box = row.getBBox()
            site = row.getSite()
            self.rows[box.yMin()].append((box.xMin(), box.xMax(), row.getOrient(), site.getWidth()))
        self.row_height = block.getRows()[0].getSite().getHeight()
        self.ys = sorted(self.rows)
        self.taken = defaultdict(list)
        for inst in block.getInsts():
            if inst.getPlacementStatus() in held and not inst.getMaster().isBlock():
                box = inst.getBBox()
                self.take(box.yMin(), box.xMin(), box.xMax())

    def take(self, y, x0, x1):
        bisect.insort(self.taken[y], (x0, x1))

    def free(self, y, x0, x1):
        spans = self.taken[y]
        index = bisect.bisect_left(spans, (x1, x1))
        for start, end in spans[max(0, index - 2):index + 1]:
            if start < x1 and x0 < end:
                return False
        return True

    def nearest(self, cx, cy, width, reach):
        """The free site whose centre lies nearest (cx, cy), within reach in each direction."""
        best = None
        rows = [y for y in self.ys if abs(y + self.row_height / 2 - cy) <= reach]
        for y in sorted(rows, key=lambda y: abs(y + self.row_height / 2 - cy)):
            dy = abs(y + self.row_height / 2 - cy)
            if best is not None and dy >= best[0]:
                break
            for x0, x1, orient, step in self.rows[y]:
                left = max(x0, cx - reach - width)
                right = min(x1 - width, cx + reach)
                first = x0 + math.ceil((left - x0) / step) * step
                if first > right:
                    continue
                last = x0 + ((right - x0) // step) * step
                around = min(max(x0 + round((cx - width / 2 - x0) / step) * step, first), last)
                for offset in range(0, int(reach / step) + 2):
                    if best is not None and math.hypot(max(0, (offset - 1) * step), dy) >= best[0]:
                        break
                    for x in (around - offset * step, around + offset * step):
                        if first <= x <= last and self.free(y, x, x + width):
                            distance = math.hypot(x + width / 2 - cx, dy)
                            if best is None or distance < best[0]:
                                best = (distance, x, y, orient)
        return best

    def place(self, inst, cx, cy, reach):
        width = inst.getMaster().getWidth()
        best = self.nearest(cx, cy, width, reach)
        if best is None:
            sys.exit(f"no free site for {plain(inst.getName())} near ({cx}, {cy})")
        distance, x, y, orient = best
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        self.take(y, x, x + width)
        return distance


def main():
    source, target = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    sites = Sites(block)
    registers = scripted_registers(block)
    reach = int(10 * dbu)
    moved = []

    # keccak ring in the west half of the north tier: z = 0..31 west to east on top, 32..63 back below
    north = float(os.environ["NORTH_TIER"]) * dbu
    tier_bottom = core.yMax() - north
    width = (core.xMax() - core.xMin()) / 2 / (SLICES // 2)
    stack = LANES * sites.row_height
    for name, inst in sorted(registers["keccak"].items()):
        index = int(KECCAK.match(name).group(1))
        lane, z = divmod(index, SLICES)
        upper = z < SLICES // 2
        column = z if upper else SLICES - 1 - z
        cx = core.xMin() + (column + 0.5) * width
        centre = tier_bottom + north * (0.75 if upper else 0.25)
        cy = centre + stack / 2 - (lane + 0.5) * sites.row_height
        moved.append(sites.place(inst, cx, cy, reach))

    # bank registers level with their macro pins, on the channel side
    macros = {}
    for inst in block.getInsts():
        found = re.search(r"banks\[(\d+)\]", plain(inst.getName()))
        if inst.getMaster().isBlock() and found:
            macros[int(found.group(1))] = inst
    for name, inst in sorted(registers["bank"].items()):
        bank, register, bit = BANK.match(name).groups()
        macro = macros[int(bank)]
        pin = macro.findITerm(f"{MACRO_PIN[register]}[{bit}]").getBBox()
        edge = macro.getBBox().xMax() if macro.getOrient() == "MY" else macro.getBBox().xMin()
        side = 1 if macro.getOrient() == "MY" else -1
        cx = edge + side * inst.getMaster().getWidth()
        cy = (pin.yMin() + pin.yMax()) / 2
        moved.append(sites.place(inst, cx, cy, reach))

    # through-bus ranks beside their pins
    for name, inst in sorted(registers["rank"].items()):
        rank, bit = RANK.match(name).groups()
        port = block.findBTerm(f"l2_in[{bit}]" if rank == "rank1_q" else f"l2_out[{bit}]")
        box = port.getBBox()
        cx = core.xMin() + 2 * inst.getMaster().getWidth() if rank == "rank1_q" else core.xMax() - 2 * inst.getMaster().getWidth()
        moved.append(sites.place(inst, cx, (box.yMin() + box.yMax()) / 2, reach))

    counts = {group: len(found) for group, found in registers.items()}
    print(f"placed and fixed: {counts['keccak']} keccak, {counts['bank']} bank, {counts['rank']} rank registers")
    if moved:
        print(f"distance from target: mean {sum(moved) / len(moved) / dbu:.2f} um, worst {max(moved) / dbu:.2f} um")
    if not counts["keccak"] or not counts["bank"]:
        sys.exit("registers not found by name: the netlist lost its register names")
    design.writeDb(target)


if __name__ == "__main__":
    main()
