import argparse
import csv
import dataclasses
import decimal
import pathlib
import sys

COLUMNS = ["record", "name", "order", "direction", "use", "edge", "layer", "x1", "y1", "x2", "y2"]
POINTS = COLUMNS[-4:]
SIDES = ("north", "south", "east", "west")
ZERO = decimal.Decimal(0)
GENERATOR = "scripts/abstract_pin_table.py"


class AbstractError(Exception):
    pass


@dataclasses.dataclass
class Abstract:
    name: str
    size: tuple = None
    # a LEF without an ORIGIN statement has its origin at 0 0
    origin: tuple = (ZERO, ZERO)
    pins: dict = dataclasses.field(default_factory=dict)
    obstructions: list = dataclasses.field(default_factory=list)


def numbers(words):
    try:
        values = tuple(decimal.Decimal(word) for word in words)
    except decimal.InvalidOperation:
        return None
    return values if all(value.is_finite() for value in values) else None


def shape_text(layer, rect):
    return " ".join([layer, *map(str, rect)])


def edge(abstract, shapes):
    left, bottom = -abstract.origin[0], -abstract.origin[1]
    right, top = left + abstract.size[0], bottom + abstract.size[1]
    sides = set()
    for _, (x1, y1, x2, y2) in shapes:
        touches = (y2 >= top, y1 <= bottom, x2 >= right, x1 <= left)
        sides.update(side for side, touching in zip(SIDES, touches) if touching)
    return " ".join(side for side in SIDES if side in sides) or "none"


def block_name(block, pin):
    return "OBS" if block == "OBS" else f"PIN {pin}"


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}") from error
    except UnicodeDecodeError as error:
        raise AbstractError(f"cannot read {path}: not text") from error


def read_abstract_lef(path, design):
    """The macro, and the lines inside its PIN and OBS blocks that could not be read."""
    abstract = Abstract(design)
    problems = []
    lines = read_text(path).splitlines()

    inside = False
    block = pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if not inside:
            inside = words[:2] == ["MACRO", design]
            continue

        # macro statements
        if block is None:
            if words == ["END", design]:
                break
            if words[0] == "SIZE":
                values = numbers(words[1:2] + words[3:4])
                if values is None or len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise AbstractError(f"{path}:{number}: cannot read '{line.strip()}'")
                abstract.size = values
            elif words[0] == "ORIGIN":
                values = numbers(words[1:3])
                if values is None or len(words) != 4 or words[3] != ";":
                    raise AbstractError(f"{path}:{number}: cannot read '{line.strip()}'")
                abstract.origin = values
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in abstract.pins:
                    problems.append(f"{path}:{number}: PIN {pin} again")
                abstract.pins[pin] = {"direction": "", "use": "", "shapes": []}
                block = "PIN"
            elif words == ["OBS"]:
                block = "OBS"
                layer = None
            continue

        # pin and obstruction statements
        rect = numbers(words[1:5]) if words[0] == "RECT" and len(words) == 6 and words[5] == ";" else None
        if block == "PIN" and words == ["END", pin]:
            block = None
        elif block == "PIN" and words[0] in ("DIRECTION", "USE") and len(words) in (3, 4) and words[-1] == ";":
            abstract.pins[pin][words[0].lower()] = " ".join(words[1:-1])
        elif block == "PIN" and words == ["PORT"]:
            block = "PORT"
            layer = None
        elif block in ("PORT", "OBS") and words == ["END"]:
            block = "PIN" if block == "PORT" else None
        elif block in ("PORT", "OBS") and words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
        elif block == "PORT" and layer and rect:
            abstract.pins[pin]["shapes"].append((layer, rect))
        elif block == "OBS" and layer and rect:
            abstract.obstructions.append((layer, rect))
        else:
            problems.append(f"{path}:{number}: cannot read '{line.strip()}' in {block_name(block, pin)}")
    # no END of the macro
    else:
        if not inside:
            raise AbstractError(f"no MACRO {design} in {path}")
        problems.append(f"{path}: ends inside {block_name(block, pin) if block else 'MACRO ' + design}")
    if abstract.size is None:
        raise AbstractError(f"no SIZE in MACRO {design} of {path}")
    for entry in abstract.pins.values():
        entry["edge"] = edge(abstract, entry["shapes"])
    return abstract, problems


def write_table(abstract, path, first_line):
    with open(path, "w", newline="") as handle:
        handle.write(first_line + "\n")
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerow({"record": "size", "name": abstract.name, **dict(zip(POINTS, abstract.size))})
        writer.writerow({"record": "origin", "name": abstract.name, **dict(zip(POINTS, abstract.origin))})
        for order, (name, pin) in enumerate(abstract.pins.items(), 1):
            writer.writerow({"record": "pin", "name": name, "order": order, "direction": pin["direction"],
                             "use": pin["use"], "edge": pin["edge"]})
            for layer, rect in pin["shapes"]:
                writer.writerow({"record": "shape", "name": name, "layer": layer, **dict(zip(POINTS, rect))})
        for layer, rect in abstract.obstructions:
            writer.writerow({"record": "obs", "layer": layer, **dict(zip(POINTS, rect))})


def read_table(path):
    first_line, _, text = read_text(path).partition("\n")
    if not first_line.startswith(f"# generated by {GENERATOR} "):
        raise AbstractError(f"{path}: not a table written by {GENERATOR}")
    reader = csv.DictReader(text.splitlines())
    if reader.fieldnames != COLUMNS:
        raise AbstractError(f"{path}: the columns are not {','.join(COLUMNS)}")

    abstract = None
    for number, row in enumerate(reader, 3):
        record, name = row["record"], row["name"]
        values = numbers(row[column] for column in POINTS if row[column])
        if values is None or None in row or None in row.values():
            raise AbstractError(f"{path}:{number}: cannot read the row")
        if abstract is None and record == "size" and len(values) == 2:
            abstract = Abstract(name, size=values)
        elif abstract is None:
            raise AbstractError(f"{path}:{number}: the first row is not the size")
        elif record == "origin" and len(values) == 2:
            abstract.origin = values
        elif record == "pin" and name not in abstract.pins and row["order"] == str(len(abstract.pins) + 1):
            abstract.pins[name] = {field: row[field] for field in ("direction", "use", "edge")}
            abstract.pins[name]["shapes"] = []
        elif record == "shape" and name in abstract.pins and len(values) == 4:
            abstract.pins[name]["shapes"].append((row["layer"], values))
        elif record == "obs" and len(values) == 4:
            abstract.obstructions.append((row["layer"], values))
        else:
            raise AbstractError(f"{path}:{number}: cannot read the {record} row of {name}")
    if abstract is None:
        raise AbstractError(f"{path}: no size row")
    return abstract


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--release", required=True, help="the release whose abstract this is, such as 1.1")
    parser.add_argument("--run", required=True, help="the run that built the release, such as r9")
    parser.add_argument("--design", default="cozad_ntt")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        abstract, problems = read_abstract_lef(args.lef, args.design)
    except AbstractError as error:
        sys.exit(f"FAIL: {error}")
    if problems:
        sys.exit("\n".join(f"FAIL  {problem}" for problem in problems))

    first_line = (f"# generated by {GENERATOR} from {pathlib.Path(args.lef).name}, "
                  f"the abstract of release {args.release} (run {args.run}); do not edit")
    write_table(abstract, args.output, first_line)
    shapes = sum(len(pin["shapes"]) for pin in abstract.pins.values())
    print(f"{args.output}: {len(abstract.pins)} pins with {shapes} shapes, "
          f"{len(abstract.obstructions)} obstruction shapes")


if __name__ == "__main__":
    main()
