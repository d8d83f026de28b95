# ============================================================================
# rc_fit.py  Per-layer wire RC for the flow's estimates, fitted to extraction
# ============================================================================
"""Fits capacitance and resistance per micron of each routing layer to a
routed database's extraction, and writes the layer parasitics file that the
flow's estimates read (LAYER_PARASITICS_FILE) in place of the platform's.

For every signal and clock net with more than 20 um of routed wire, the
routed length on each layer (from the DEF's ROUTED and NEW segments) and the
extracted total capacitance and summed resistance (from the SPEF) give one
row of a least-squares fit per quantity. Each layer then gets the larger of
the fitted value and the platform's, so that no estimate falls below either.
The wire RC that placement uses for unrouted nets is the extracted
capacitance per micron of signal nets and of clock nets, again no lower than
the platform's; their resistance stays the platform's. Metal1, the top metals
and the vias keep the platform's values (too little routed length to fit).

usage: rc_fit.py ROUTED.def ROUTED.spef PLATFORM_setRC.tcl OUT.tcl SOURCE_NOTE
"""

import collections
import re
import sys

import numpy as np

FITTED = ["Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_lengths(path):
    """Routed length in um on each layer, and the nets used as clock."""
    lengths, clocks = {}, set()
    units = None
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                lengths[net] = collections.Counter()
            if "+ USE CLOCK" in text:
                clocks.add(net)
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)", text)
            if not match:
                continue
            layer = match.group(1)
            last = None
            for x, y in POINT.findall(text):
                if last is None:
                    last = (float(x), float(y))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                lengths[net][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
    if units is None or not lengths:
        sys.exit(f"rc_fit: no units or no routed nets in {path}")
    return {net: {layer: value / units for layer, value in counter.items()} for net, counter in lengths.items()}, clocks


def spef_totals(path):
    """Total capacitance in fF and summed resistance in ohm of each net."""
    names, cap, res = {}, {}, collections.Counter()
    section = None
    net = None
    cap_unit = res_unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                cap[net] = float(fields[2]) * cap_unit
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None or not cap:
        sys.exit(f"rc_fit: no units or no nets in {path}")
    return cap, res


def platform_values(path):
    """The platform's set_layer_rc and set_wire_rc values."""
    layers, wires = {}, {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in FITTED if layer not in layers] + [kind for kind in ("signal", "clock") if kind not in wires]
    if missing:
        sys.exit(f"rc_fit: {path} has no values for {' '.join(missing)}")
    return layers, wires


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    def_path, spef_path, platform_path, out_path, note = sys.argv[1:]
    lengths, clocks = def_lengths(def_path)
    cap, res = spef_totals(spef_path)
    layers, wires = platform_values(platform_path)

    rows, caps, ress, kinds = [], [], [], []
    for net, by_layer in lengths.items():
        if net not in cap or sum(by_layer.values()) <= 20.0:
            continue
        rows.append([by_layer.get(layer, 0.0) for layer in FITTED])
        caps.append(cap[net])
        ress.append(res[net])
        kinds.append("clock" if net in clocks else "signal")
    if len(rows) < 1000:
        sys.exit(f"rc_fit: only {len(rows)} routed nets matched the SPEF")
    lengths_um = np.array(rows)
    cap_fit = np.linalg.lstsq(lengths_um, np.array(caps), rcond=None)[0]
    res_fit = np.linalg.lstsq(lengths_um, np.array(ress), rcond=None)[0]
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        sys.exit(f"rc_fit: a fitted value is not positive: C {cap_fit} R {res_fit}")

    out = []
    out.append("# Generated by scripts/rc_fit.py; do not edit.")
    out.append(f"# Source: {note}")
    out.append(f"# {len(rows)} nets fitted; per layer the larger of the fit and the platform's value.")
    out.append("# Units as the platform's: kohm/um and pF/um.")
    for layer, (platform_res, platform_cap) in layers.items():
        if layer in FITTED:
            index = FITTED.index(layer)
            fitted_res = res_fit[index] * 1e-3
            fitted_cap = cap_fit[index] * 1e-3
            total = lengths_um[:, index].sum()
            out.append(f"# {layer}: {total / 1000:.0f} mm routed; fit R {fitted_res:.5e} C {fitted_cap:.5e};"
                       f" platform R {platform_res:.5e} C {platform_cap:.5e}")
            out.append(f"set_layer_rc -layer {layer} -resistance {max(fitted_res, platform_res):.5e}"
                       f" -capacitance {max(fitted_cap, platform_cap):.5e}")
        else:
            out.append(f"set_layer_rc -layer {layer} -resistance {platform_res:.5e} -capacitance {platform_cap:.5e}")
    for kind in ("signal", "clock"):
        select = [i for i, k in enumerate(kinds) if k == kind]
        per_um = sum(caps[i] for i in select) / lengths_um[select].sum() * 1e-3
        platform_res, platform_cap = wires[kind]
        out.append(f"# {kind} nets: {len(select)}, extracted {per_um:.5e} pF/um; platform {platform_cap:.5e}")
        out.append(f"set_wire_rc -{kind} -resistance {platform_res:.5e} -capacitance {max(per_um, platform_cap):.5e}")
    with open(platform_path) as handle:
        for line in handle:
            if re.match(r"\s*set_layer_rc\s+-via\s", line):
                out.append(line.strip())
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
