import os
import re
import sys

import numpy as np

# Fits wire resistance and capacitance per routing layer to an extracted SPEF of a routed level and
# writes them as OpenROAD commands:
#   python3 flow/rc_fit.py DEF SPEF RUN > flow/LEVEL.rc.tcl
# The DEF gives each net's routed length on each layer and its via count, the SPEF its total
# capacitance and resistance. Nets shorter than 50 um are left out, since pin caps and vias
# dominate them.

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SHORTEST_UM = 50.0

def routed_lengths(path):
    nets = {}
    units = 1000
    inside = False
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                words = line.strip()
                if words.startswith("- "):
                    name = words.split()[1].replace("\\", "")
                    nets[name] = dict.fromkeys(LAYERS + ["vias"], 0.0)
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW) (\S+)(.*)", words)
                if not match or name is None:
                    continue
                layer, rest = match.groups()
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                x = y = None
                length = 0.0
                for px, py in points:
                    px = x if px == "*" else float(px)
                    py = y if py == "*" else float(py)
                    if x is not None:
                        length += abs(px - x) + abs(py - y)
                    x, y = px, py
                if layer in LAYERS:
                    nets[name][layer] += length / units
                tail = rest.split(")")[-1].split()
                if tail and tail[0] != ";" and not tail[0].startswith("("):
                    nets[name]["vias"] += 1
    return nets

def extracted(path):
    names = {}
    caps = {}
    resistance = {}
    section = None
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                caps[name] = float(words[2])
                resistance[name] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    resistance[name] += float(words[3])
    return caps, resistance

def kit_resistance(layer):
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    sheet = width = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:1] == ["END"]:
                break
            elif inside and words[:2] == ["RESISTANCE", "RPERSQ"]:
                sheet = float(words[2])
            elif inside and words[:1] == ["WIDTH"] and width is None:
                width = float(words[1])
    if sheet is None or width is None:
        sys.exit(f"rc_fit: no sheet resistance or width for {layer} in {path}")
    return sheet / width

def main():
    def_path, spef_path, run = sys.argv[1:4]
    lengths = routed_lengths(def_path)
    caps, resistance = extracted(spef_path)

    rows = []
    cap_totals = []
    res_totals = []
    for name, cap in caps.items():
        net = lengths.get(name)
        if net is None or sum(net[layer] for layer in LAYERS) < SHORTEST_UM:
            continue
        rows.append([net[layer] for layer in LAYERS] + [net["vias"]])
        cap_totals.append(cap)
        res_totals.append(resistance[name])
    rows = np.array(rows)
    cap_totals = np.array(cap_totals)
    res_totals = np.array(res_totals)
    if len(rows) < 1000:
        sys.exit(f"rc_fit: only {len(rows)} nets matched between the DEF and the SPEF")

    # CAPACITANCE (pF/um) AND RESISTANCE (ohm/um, ohm per via)
    cap_per_um = np.linalg.lstsq(rows[:, :-1], cap_totals, rcond=None)[0]
    res_per_um = np.linalg.lstsq(rows, res_totals, rcond=None)[0]
    length = rows[:, :-1].sum(axis=1)
    long_nets = length > 500.0
    signal_res = res_totals[long_nets].sum() / length[long_nets].sum()
    signal_cap = cap_totals.sum() / length.sum()
    if min(cap_per_um) <= 0 or res_per_um[-1] <= 0:
        sys.exit("rc_fit: a fitted capacitance or via resistance is not positive")

    print(f"# Generated by flow/rc_fit.py from the DEF and sign-off's typical SPEF of {run}: {len(rows)} nets.")
    print("# Liberty units: kohm and pF per um.")
    for layer, cap, res in zip(LAYERS, cap_per_um, res_per_um):
        if res > 0:
            print(f"set_layer_rc -layer {layer} -resistance {res * 1e-3:.4e} -capacitance {cap:.4e}")
        else:
            # Too little of the layer's resistance shows in the nets' totals to fit it, so it
            # keeps the kit's sheet resistance over its minimum width.
            res = kit_resistance(layer)
            print(f"set_layer_rc -layer {layer} -resistance {res * 1e-3:.4e} -capacitance {cap:.4e}")
    for via in ("Via1", "Via2", "Via3", "Via4"):
        print(f"set_layer_rc -via {via} -resistance {res_per_um[-1] * 1e-3:.4e}")
    print(f"set_wire_rc -signal -resistance {signal_res * 1e-3:.4e} -capacitance {signal_cap:.4e}")
    print(f"set_wire_rc -clock -resistance {signal_res * 1e-3:.4e} -capacitance {cap_per_um[LAYERS.index('Metal5')]:.4e}")

main()
