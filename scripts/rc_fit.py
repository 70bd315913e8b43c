#!/usr/bin/env python3
"""Layer RC for estimates, fitted to an extraction with the kit's rules

Usage: rc_fit.py ROUTED.def SPEF_FOLDER [RC_TCL]

SPEF_FOLDER holds ss_100C_1v60.spef, tt_025C_1v80.spef and ff_n40C_1v95.spef,
extracted from ROUTED.def with the max, nom and min rules. The fitted table is
printed, and written into the marked block of RC_TCL when that is given.
"""

import re
import sys
from pathlib import Path

import numpy as np

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
METALS = ["met1", "met2", "met3", "met4"]
CUT_BELOW = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}
CUTS = list(CUT_BELOW.values())
BEGIN = "# Begin fitted values"
END = "# End fitted values"


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Per net: use, wire length per layer in um, via count per cut layer."""
    nets = {}
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in body.split(";\n")[1:]:
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        use = re.search(r"\+ USE (\w+)", block)
        lengths = dict.fromkeys(METALS + ["li1", "met5"], 0.0)
        vias = dict.fromkeys(CUTS, 0)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer = statement.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            rest = re.sub(r"\([^)]*\)", " ", statement).split()[1:]
            if "RECT" in rest:
                continue
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
            if rest and layer in CUT_BELOW:
                vias[CUT_BELOW[layer]] += 1
        nets[plain(head[1])] = (use[1] if use else "SIGNAL", lengths, vias)
    return nets


def read_spef(path):
    """Per net: total capacitance in pF and the sum of its resistors in ohms."""
    text = Path(path).read_text()
    names = {}
    start = text.index("*NAME_MAP")
    stop = text.index("*D_NET")
    for index, name in re.findall(r"^(\*\d+)\s+(\S+)", text[start:stop], re.M):
        names[index] = plain(name)
    scale = float(re.search(r"^\*C_UNIT (\S+) PF", text, re.M)[1])
    result = {}
    for block in text[stop:].split("*END")[:-1]:
        head = re.search(r"\*D_NET\s+(\S+)\s+(\S+)", block)
        if not head:
            continue
        resistance = 0.0
        if "*RES" in block:
            for line in block[block.index("*RES") + 4:].splitlines():
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
        result[names.get(head[1], plain(head[1]))] = (float(head[2]) * scale, resistance)
    return result


def fit(nets, spef):
    """Least-squares layer values: capacitance in pF/um, resistance in ohm/um and ohm a cut."""
    rows, caps, ress = [], [], []
    for name, (use, lengths, vias) in nets.items():
        if name not in spef or sum(lengths[layer] for layer in METALS) < 1.0:
            continue
        rows.append([lengths[layer] for layer in METALS] + [vias[cut] for cut in CUTS])
        caps.append(spef[name][0])
        ress.append(spef[name][1])
    matrix = np.array(rows)
    cap, *_ = np.linalg.lstsq(matrix, np.array(caps), rcond=None)
    res, *_ = np.linalg.lstsq(matrix, np.array(ress), rcond=None)
    predicted = matrix @ cap
    print(f"  {len(rows)} nets, total capacitance {sum(caps):.1f} pF, fit {predicted.sum():.1f} pF")
    layers = dict(zip(METALS, zip(cap[:4], res[:4])))
    cuts = dict(zip(CUTS, zip(cap[4:], res[4:])))
    return layers, cuts


def mean_over(nets, layers, uses):
    """Capacitance and resistance per um of the wires of the given uses, weighted by their length per layer."""
    totals = dict.fromkeys(METALS, 0.0)
    for use, lengths, _ in nets.values():
        if use in uses:
            for layer in METALS:
                totals[layer] += lengths[layer]
    length = sum(totals.values())
    cap = sum(totals[layer] * layers[layer][0] for layer in METALS) / length
    res = sum(totals[layer] * layers[layer][1] for layer in METALS) / length
    return cap, res, {layer: totals[layer] / length for layer in METALS}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    print(f"rc_fit: reading {sys.argv[1]}")
    nets = read_def(sys.argv[1])
    print(f"rc_fit: {len(nets)} nets")
    lines = []
    for corner, name in CORNERS.items():
        spef = Path(sys.argv[2]) / f"{name}.spef"
        print(f"rc_fit: {corner} from {spef}")
        layers, cuts = fit(nets, read_spef(spef))
        for layer, (cap, res) in layers.items():
            print(f"  {layer}: {cap * 1e3:.4f} fF/um, {res:.4f} ohm/um")
            lines.append(f"    {corner} {layer} {cap:.5e} {res * 1e-3:.5e}")
        for cut, (cap, res) in cuts.items():
            print(f"  {cut}: {cap * 1e3:.4f} fF, {res:.3f} ohm a cut (fitted, not used)")
        for kind, uses in (("signal", {"SIGNAL"}), ("clock", {"CLOCK"})):
            cap, res, shares = mean_over(nets, layers, uses)
            print(f"  {kind} wires: {cap * 1e3:.4f} fF/um, {res:.4f} ohm/um, shares "
                  + " ".join(f"{layer} {share:.2f}" for layer, share in shares.items()))
            lines.append(f"    {corner} {kind} {cap:.5e} {res * 1e-3:.5e}")
    block = [BEGIN, f"# Written by scripts/rc_fit.py from {Path(sys.argv[1]).name} and the SPEF files of "
             f"{Path(sys.argv[2]).resolve().parent.name}", "set rc_fitted {", *lines, "}", END]
    print("\n".join(block))
    if len(sys.argv) > 3:
        target = Path(sys.argv[3])
        text = target.read_text()
        pattern = re.compile(rf"^{re.escape(BEGIN)}$.*?^{re.escape(END)}$", re.M | re.S)
        if not pattern.search(text):
            sys.exit(f"rc_fit: no block between '{BEGIN}' and '{END}' in {target}")
        target.write_text(pattern.sub(lambda _: "\n".join(block), text, count=1))
        print(f"rc_fit: wrote the block into {target}")


if __name__ == "__main__":
    main()
