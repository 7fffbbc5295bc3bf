import os
import sys

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from place_registers import Sites  # noqa: E402

# largest cells first, so that each group packs around its centre
GROUP = [("SDFHx1", 1), ("INVx4", 1), ("BUFx4", 1), ("AOI22x1", 2), ("OAI22x1", 2), ("AO22x1", 1), ("XOR2x1", 1),
         ("NAND3x1", 2), ("NOR3x1", 2), ("NAND2x1", 3), ("NOR2x1", 3), ("BUFx2", 1), ("INVx1", 3),
         ("TIEHIx1", 1), ("TIELOx1", 1)]
TIED_HIGH = ("NAND2x1", "NAND3x1", "AOI22x1")
FLOP = "SDFHx1"
TIES = {"TIEHIx1": ("H", "high"), "TIELOx1": ("L", "low")}
SUFFIX = "_ASAP7_75t_L"


def grid_points(core, columns, rows):
    width = (core.xMax() - core.xMin()) / columns
    height = (core.yMax() - core.yMin()) / rows
    return [(core.xMin() + (column + 0.5) * width, core.yMin() + (row + 0.5) * height)
            for row in range(rows) for column in range(columns)]


def row_sites(block):
    """Centres of every site of every row, one (xs, y) pair a row."""
    found = []
    for row in block.getRows():
        box = row.getBBox()
        step = row.getSite().getWidth()
        count = (box.xMax() - box.xMin()) // step
        xs = box.xMin() + step * (numpy.arange(count) + 0.5)
        found.append((xs, (box.yMin() + box.yMax()) / 2))
    return found


def farthest_site(sites, centres):
    """The row site farthest from its nearest centre, and that distance."""
    points = numpy.array(centres, dtype=float)
    worst = (-1.0, None)
    for xs, y in sites:
        squared = (xs[:, None] - points[None, :, 0]) ** 2 + (y - points[None, :, 1]) ** 2
        nearest = squared.min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), (float(xs[index]), y))
    return numpy.sqrt(worst[0]), worst[1]


def box_centre(insts):
    boxes = [inst.getBBox() for inst in insts]
    left = min(box.xMin() for box in boxes)
    right = max(box.xMax() for box in boxes)
    bottom = min(box.yMin() for box in boxes)
    top = max(box.yMax() for box in boxes)
    return ((left + right) / 2, (bottom + top) / 2)


def build_group(block, sites, index, centre, reach):
    db = block.getDataBase()
    vdd = block.findNet("VDD")
    vss = block.findNet("VSS")
    clock = block.findNet(os.environ.get("SPARE_CLOCK", "clk"))
    nets = {level: odb.dbNet_create(block, f"spare_{index}_{level}") for level in ("high", "low")}
    cells = []
    for base, count in GROUP:
        master = db.findMaster(base + SUFFIX)
        if master is None:
            sys.exit(f"no master {base + SUFFIX}")
        for number in range(count):
            inst = odb.dbInst_create(block, master, f"spare_{index}_{base}_{number}")
            sites.place(inst, centre[0], centre[1], reach)
            cells.append(inst)

    # ties, clock and supplies; outputs stay open
    for inst in cells:
        base = inst.getMaster().getName()[:-len(SUFFIX)]
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            kind = mterm.getSigType()
            if kind == "POWER":
                iterm.connect(vdd)
            elif kind == "GROUND":
                iterm.connect(vss)
            elif base in TIES and mterm.getName() == TIES[base][0]:
                iterm.connect(nets[TIES[base][1]])
            elif iterm.isInputSignal():
                if base == FLOP and mterm.getName() == "CLK":
                    iterm.connect(clock)
                else:
                    iterm.connect(nets["high" if base in TIED_HIGH else "low"])

    # supplies are on before dont_touch, which global_connect would skip
    for inst in cells:
        if not inst.getMaster().getName().startswith(FLOP):
            inst.setDoNotTouch(True)
    for net in nets.values():
        net.setDoNotTouch(True)
    return cells


def main():
    source, target = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    limit = float(os.environ["SPARE_DISTANCE"]) * dbu
    reach = int(limit)
    sites = Sites(block, held=("FIXED", "FIRM", "LOCKED", "COVER"))
    one_site = block.getRows()[0].getSite().getWidth()
    if block.findNet(os.environ.get("SPARE_CLOCK", "clk")) is None:
        sys.exit("no clock net for the spare flops")

    # grid points off the macros move to the nearest free site
    centres = []
    moved = 0
    for point in grid_points(block.getCoreArea(), int(os.environ["SPARE_COLUMNS"]), int(os.environ["SPARE_ROWS"])):
        found = sites.nearest(point[0], point[1], one_site, reach)
        if found is None:
            sys.exit(f"no free site within {limit / dbu:.1f} um of the grid point ({point[0] / dbu:.2f}, {point[1] / dbu:.2f})")
        distance, x, y, orient = found
        centre = (x + one_site / 2, y + sites.row_height / 2)
        moved += distance > sites.row_height
        centres.append(centre if distance > sites.row_height else point)

    groups = [build_group(block, sites, index, centre, reach) for index, centre in enumerate(centres)]
    centres = [box_centre(cells) for cells in groups]

    # a group at the farthest site until every site is within the limit
    every_site = row_sites(block)
    added = 0
    while True:
        distance, site = farthest_site(every_site, centres)
        if distance <= limit:
            break
        groups.append(build_group(block, sites, len(groups), site, reach))
        centres.append(box_centre(groups[-1]))
        added += 1
        if added > len(centres):
            sys.exit(f"groups keep being added; the farthest site is {distance / dbu:.2f} um away")

    spares = sum(len(cells) for cells in groups)
    print(f"{len(groups)} spare groups, {spares} cells: {moved} grid points moved off the macros, {added} groups added")
    print(f"farthest row site from a group centre: {distance / dbu:.2f} um at ({site[0] / dbu:.2f}, {site[1] / dbu:.2f})")
    design.writeDb(target)


if __name__ == "__main__":
    main()
