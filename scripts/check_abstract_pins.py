import argparse
import collections
import sys

from abstract_pin_table import AbstractError, read_abstract_lef, read_table, shape_text


def shape_changes(owner, expected, found):
    missing = list((collections.Counter(expected) - collections.Counter(found)).elements())
    added = list((collections.Counter(found) - collections.Counter(expected)).elements())
    if len(missing) == len(added) == 1:
        return [f"{owner}: shape {shape_text(*missing[0])} moved to {shape_text(*added[0])}"]
    return ([f"{owner}: shape {shape_text(*shape)} missing" for shape in missing]
            + [f"{owner}: shape {shape_text(*shape)} not in the table" for shape in added])


def compare(table, lef):
    failures = []

    # outline
    if lef.size != table.size:
        failures.append(f"size {' BY '.join(map(str, lef.size))}, the table has {' BY '.join(map(str, table.size))}")
    if lef.origin != table.origin:
        failures.append(f"origin {' '.join(map(str, lef.origin))}, the table has {' '.join(map(str, table.origin))}")

    # pins
    for name, expected in table.pins.items():
        found = lef.pins.get(name)
        if found is None:
            failures.append(f"pin {name}: missing")
            continue
        for field in ("direction", "use", "edge"):
            if found[field] != expected[field]:
                failures.append(f"pin {name}: {field} {found[field] or 'not given'}, "
                                f"the table has {expected[field] or 'not given'}")
        failures += shape_changes(f"pin {name}", expected["shapes"], found["shapes"])
    failures += [f"pin {name}: not in the table" for name in lef.pins if name not in table.pins]

    # order of the pins both have
    table_order = [name for name in table.pins if name in lef.pins]
    lef_order = [name for name in lef.pins if name in table.pins]
    out_of_place = [position for position, pair in enumerate(zip(table_order, lef_order)) if pair[0] != pair[1]]
    if out_of_place:
        position = out_of_place[0]
        failures.append(f"pin order: {lef_order[position]} where the table has {table_order[position]}, "
                        f"{len(out_of_place)} of {len(table_order)} pins out of place")

    # obstructions
    failures += shape_changes("OBS", table.obstructions, lef.obstructions)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("table")
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        lef, failures = read_abstract_lef(args.lef, table.name)
    except AbstractError as error:
        sys.exit(f"FAIL: {error}")
    failures += compare(table, lef)

    shapes = sum(len(pin["shapes"]) for pin in table.pins.values())
    layers = len({layer for layer, _ in table.obstructions})
    print(f"{args.lef} against {args.table}: size, origin, {len(table.pins)} pins in order with direction, use "
          f"and edge, {shapes} pin shapes, {len(table.obstructions)} obstruction shapes on {layers} layers")
    for line in failures:
        print(f"FAIL  {line}")
    if failures:
        sys.exit(f"FAIL: {len(failures)} findings against {args.table}")
    print("PASS")


if __name__ == "__main__":
    main()
