"""Fit wire resistance and capacitance per layer to the extraction of a routed database."""

import argparse
import os
import sys

import numpy as np
import odb

# spef units in kohm and fF
UNITS = {"OHM": 1e-3, "KOHM": 1.0, "FF": 1.0, "PF": 1e3, "NF": 1e6}

# rounding, 0.1 ohm and 0.001 fF
RESISTANCE_STEP = 1e-4
CAPACITANCE_STEP = 1e-3
LONG_NET = 50.0


def routed_nets(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    cuts = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "CUT"]
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() != "SIGNAL" or wire is None:
            continue
        length = dict.fromkeys(layers, 0)
        vias = dict.fromkeys(cuts, 0)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None:
                    length[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            elif step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                vias[via.getBottomLayer().getUpperLayer().getName()] += 1
                layer = decoder.getLayer().getName()
        name = net.getName().replace("\\", "")
        nets[name] = ([length[layer] / dbu for layer in layers], [vias[cut] for cut in cuts])
    return layers, cuts, nets


def extracted_nets(path):
    names = {}
    units = {}
    nets = {}
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units[key] = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance = resistance = 0.0
                section = None
            elif key in ("*CAP", "*RES"):
                section = key
            elif key == "*END":
                nets[name] = (capacitance * units["*C_UNIT"], resistance * units["*R_UNIT"])
                section = None
            elif section == "map" and len(fields) == 2:
                names[key] = fields[1]
            elif key.startswith("*"):
                section = None
            elif section == "*CAP":
                capacitance += float(fields[-1])
            elif section == "*RES":
                resistance += float(fields[-1])
    return nets


def nonnegative_fit(a, b):
    # lawson-hanson active set
    x = np.zeros(a.shape[1])
    free = np.zeros(a.shape[1], bool)
    gradient = a.T @ b
    for _ in range(100):
        if free.all() or gradient[~free].max() <= 1e-12 * np.abs(gradient).max():
            return x
        free[np.argmax(np.where(free, -np.inf, gradient))] = True
        while True:
            trial = np.zeros_like(x)
            trial[free] = np.linalg.lstsq(a[:, free], b, rcond=None)[0]
            if (trial[free] > 0).all():
                x = trial
                break
            blocked = free & (trial <= 0)
            x = x + np.min(x[blocked] / (x[blocked] - trial[blocked])) * (trial - x)
            free &= x > 1e-15
        gradient = a.T @ (b - a @ x)
    sys.exit("non-negative fit did not converge")


def platform_values(path):
    values = {}
    with open(path) as setrc:
        for line in setrc:
            fields = line.split()
            if fields[:1] == ["set_layer_rc"]:
                options = dict(zip(fields[1::2], fields[2::2]))
                kind = "-layer" if "-layer" in options else "-via"
                name = options.pop(kind)
                values[name] = {option: float(text) for option, text in options.items()} | {"kind": kind}
    return values


def number(value, step):
    # a value under one step, such as the platform's 1e-10 for m1 capacitance, is written unrounded
    if value < step:
        return "%g" % value
    return "%.2e" % (round(value / step) * step)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--run", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    args = parser.parse_args()
    if not args.platform:
        sys.exit("no platform directory: set PLATFORM_DIR or --platform")
    platform = platform_values(os.path.join(args.platform, "setRC.tcl"))
    for path in (args.db, args.spef):
        if not os.path.isfile(path):
            sys.exit(f"no file {path}")

    layers, cuts, routed = routed_nets(args.db)
    extracted = extracted_nets(args.spef)
    missing = [name for name in routed if name not in extracted]
    if missing:
        sys.exit(f"{len(missing)} routed signal nets have no parasitics in {args.spef}, such as {missing[0]}")
    names = list(routed)
    length = np.array([routed[name][0] for name in names])
    vias = np.array([routed[name][1] for name in names])
    capacitance = np.array([extracted[name][0] for name in names])
    resistance = np.array([extracted[name][1] for name in names])

    # fit per layer and cut
    used_layers = [index for index in range(len(layers)) if length[:, index].sum() > 0]
    used_cuts = [index for index in range(len(cuts)) if vias[:, index].sum() > 0]
    unlisted = [name for name in [layers[index] for index in used_layers] + [cuts[index] for index in used_cuts] if name not in platform]
    if unlisted:
        sys.exit(f"routing on {', '.join(unlisted)}, which setRC.tcl does not list")
    wires = length[:, used_layers]
    fitted_capacitance = nonnegative_fit(wires, capacitance)
    fitted_resistance = nonnegative_fit(np.hstack([wires, vias[:, used_cuts]]), resistance)
    fitted = {}
    for position, index in enumerate(used_layers):
        fitted[layers[index]] = {"kind": "-layer", "-resistance": fitted_resistance[position], "-capacitance": fitted_capacitance[position]}
    for position, index in enumerate(used_cuts):
        fitted[cuts[index]] = {"kind": "-via", "-resistance": fitted_resistance[len(used_layers) + position]}

    # signal average
    total = length.sum(axis=1)
    long_nets = total >= LONG_NET
    average_resistance = resistance[long_nets].sum() / total[long_nets].sum()
    average_capacitance = capacitance[long_nets].sum() / total[long_nets].sum()

    kept = [name for name in platform if name not in fitted]
    kept_text = " and ".join([", ".join(kept[:-1]), kept[-1]]) + " carry" if len(kept) > 1 else "".join(kept) + " carries"
    layer_lines = []
    via_lines = []
    for name, values in platform.items():
        values = fitted.get(name, values)
        if values["kind"] == "-layer":
            layer_lines.append(f"set_layer_rc -layer {name} -resistance {number(values['-resistance'], RESISTANCE_STEP)}"
                               f" -capacitance {number(values['-capacitance'], CAPACITANCE_STEP)}")
        else:
            via_lines.append(f"set_layer_rc -via {name} -resistance {number(values['-resistance'], RESISTANCE_STEP)}")
    text = [
        "# generated by scripts/fit_layer_rc.py: wire resistance and capacitance per um fitted to the extraction rules",
        f"# on run {args.run}'s routed database, in kohm and fF; {kept_text} no routing there and keep the platform's values",
        *layer_lines,
        "",
        f"# averages over signal nets of {LONG_NET:g} um and more, vias included",
        f"set_wire_rc -signal -resistance {number(average_resistance, RESISTANCE_STEP)}"
        f" -capacitance {number(average_capacitance, CAPACITANCE_STEP)}",
        "",
        *via_lines,
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"{len(names)} signal nets, {total.sum():.0f} um, {len(fitted)} layers and cuts fitted, written to {args.out}")


if __name__ == "__main__":
    main()
