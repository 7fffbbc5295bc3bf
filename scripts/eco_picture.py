import argparse
import re
import subprocess
import sys


def read_names(path):
    with open(path) as source:
        return {line.strip() for line in source if line.strip()}


def main():
    parser = argparse.ArgumentParser(description="Marks an ECO's spares and rerouted nets on a picture of the die")
    parser.add_argument("image", help="picture of the whole die at --resolution um a pixel")
    parser.add_argument("def_file", help="the ECO's final DEF")
    parser.add_argument("changed", help="nets whose pins the ECO changed")
    parser.add_argument("rerouted", help="every net whose wire differs from the one before the ECO")
    parser.add_argument("out")
    parser.add_argument("--zoom", help="second picture, of the changed region alone at full resolution")
    parser.add_argument("--resolution", type=float, default=0.08)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    changed = read_names(args.changed)
    rerouted = read_names(args.rerouted) | changed
    with open(args.def_file) as source:
        text = source.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # placed cells and their masters, for the spares that the changed nets reach
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for found in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        places[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)), int(found.group(4)))

    nets = text[text.index("\nNETS"):text.index("END NETS")]
    segments = {True: [], False: []}
    spares = set()
    for entry in nets.split(";"):
        found = re.match(r"\s*- (\S+)", entry)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        if name not in rerouted:
            continue
        # a group's tie nets reach every spare of the group, so only the other changed nets mark spares in use
        if name in changed and not re.fullmatch(r"spare_\d+_(high|low)", name):
            spares.update(cell.replace("\\", "") for cell, _ in re.findall(r"\( (\S+) (\S+) \)", entry)
                          if cell.replace("\\", "").startswith("spare_"))
        # each routed statement is a chain of points, where * repeats the previous coordinate
        for statement in re.split(r"\+ ROUTED|\n\s+NEW", entry)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                segments[name in changed].append((start, end))
    if not segments[True]:
        sys.exit(f"no wire of a changed net in {args.def_file}")

    height = int(subprocess.run(["identify", "-format", "%h", args.image], check=True, capture_output=True,
                                text=True).stdout)

    def pixel(x, y):
        return round(x / dbu / args.resolution), round(height - y / dbu / args.resolution)

    def lines(pairs):
        return " ".join("line {},{} {},{}".format(*pixel(*start), *pixel(*end)) for start, end in pairs)

    boxes = []
    for name in sorted(spares):
        _, x, y = places[name]
        left, top = pixel(x - 0.4 * dbu, y + 0.67 * dbu)
        right, bottom = pixel(x + 1.2 * dbu, y - 0.4 * dbu)
        boxes.append(f"rectangle {left},{top} {right},{bottom}")
    marks = ["-fill", "none", "-strokewidth", "5", "-stroke", "#20a0ff",
             "-draw", lines(segments[False]) or "point 0,0", "-stroke", "#ff2020", "-draw", lines(segments[True]),
             "-strokewidth", "8", "-stroke", "#ffd000", "-draw", " ".join(boxes) or "point 0,0"]
    if args.zoom:
        corners = [pixel(*point) for pair in segments[True] for point in pair]
        corners += [pixel(places[name][1], places[name][2]) for name in spares]
        margin = 150
        left = max(0, min(x for x, _ in corners) - margin)
        top = max(0, min(y for _, y in corners) - margin)
        width = max(x for x, _ in corners) + margin - left
        tall = max(y for _, y in corners) + margin - top
        subprocess.run(["convert", args.image, *marks, "-crop", f"{width}x{tall}+{left}+{top}", "+repage",
                        f"PNG8:{args.zoom}"], check=True)

    command = ["convert", args.image, "-fill", "none", "-strokewidth", "5", "-stroke", "#20a0ff",
               "-draw", lines(segments[False]) or "point 0,0", "-stroke", "#ff2020", "-draw", lines(segments[True]),
               "-strokewidth", "8", "-stroke", "#ffd000", "-draw", " ".join(boxes) or "point 0,0",
               "-resize", f"{args.width}x", f"PNG8:{args.out}"]
    subprocess.run(command, check=True)
    print(f"{len(spares)} spares, {len(changed)} changed nets and {len(rerouted) - len(changed)} neighbours "
          f"marked in {args.out}")


if __name__ == "__main__":
    main()
