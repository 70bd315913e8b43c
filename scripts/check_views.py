# Read-back checks of the hand-off views

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

import klayout.db as db

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, LABEL, DRAWING = 16, 5, 20
TOLERANCE_NS = 0.050
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap)_")

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--run", default="")
parser.add_argument("--timer", required=True, help="timer command line, ending in its option to exit after the script")
parser.add_argument("--only", default="layout,netlist,timing", help="comma-separated parts to run")
parser.add_argument("--modes", default=",".join(MODES))
parser.add_argument("--corners", default=",".join(CORNERS))
parser.add_argument("--lef")
parser.add_argument("--gds")
parser.add_argument("--sdc-dir", help="folder of edpcch_det_MODE.sdc, if not the views folder")
parser.add_argument("--lib-dir", help="folder of the timing models, if not the views folder")
args = parser.parse_args()

views = args.views
work = os.path.join(views, "check")
os.makedirs(work, exist_ok=True)
results = []


def report(name, passed, detail):
    results.append((name, passed, detail))
    print(f"check_views: {name}: {'PASS' if passed else 'FAIL'}, {detail}", flush=True)


def rect_key(box):
    return tuple(round(value, 3) for value in box)


# Parse the abstract
def read_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
                section = None
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif words[0] == "RECT" and section in ("pin", "obs"):
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
    if macro["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return macro


# Abstract against layout
def check_layout():
    lef_path = args.lef or os.path.join(views, "edpcch_det.lef")
    gds_path = args.gds or os.path.join(views, "edpcch_det.gds")
    for path in (lef_path, gds_path):
        if not os.path.exists(path):
            report("layout", False, f"no {path}")
            return
    macro = read_lef(lef_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    print(f"check_views: read {lef_path} ({len(macro['pins'])} pins) and {gds_path} (top {top.name})", flush=True)

    def shapes(layer, datatype):
        index = layout.find_layer(GDS_LAYERS[layer], datatype)
        return top.shapes(index) if index is not None else None

    def to_um(box):
        return rect_key((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

    # Outline
    boundary = layout.find_layer(235, 4)
    outline = top.bbox_per_layer(boundary) if boundary is not None else None
    width, height = macro["size"]
    if outline is None or outline.empty():
        report("outline", False, "the GDS has no boundary on 235/4")
    else:
        found = to_um(outline)
        report("outline", found == rect_key((0, 0, width, height)),
               f"LEF {width} x {height} um, GDS boundary {found}")

    # Pin shapes and labels of the GDS, by layer
    gds_pins = {}
    gds_labels = {}
    for layer in GDS_LAYERS:
        pins = shapes(layer, PIN)
        gds_pins[layer] = {to_um(shape.bbox()) for shape in pins.each()} if pins is not None else set()
        labels = shapes(layer, LABEL)
        for shape in (labels.each() if labels is not None else []):
            if shape.is_text():
                text = shape.text
                point = (text.x * dbu, text.y * dbu)
                gds_labels.setdefault(text.string, []).append((layer, point))

    # Signal pins: every LEF shape is a GDS pin shape, with the pin's label inside it
    faults = []
    signals = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        if not pin["shapes"]:
            faults.append(f"{pin['name']} has no shape in the LEF")
        for layer, box in pin["shapes"]:
            if layer not in GDS_LAYERS or rect_key(box) not in gds_pins[layer]:
                faults.append(f"{pin['name']} {layer} {box} is no GDS pin shape")
        labelled = [(layer, point) for layer, point in gds_labels.get(pin["name"], [])
                    if any(layer == shape_layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                           for shape_layer, box in pin["shapes"])]
        if not labelled:
            faults.append(f"{pin['name']} has no GDS label on its LEF shape")
    extra = sorted(name for name in gds_labels if name not in macro["pins"])
    if extra:
        faults.append(f"GDS labels with no LEF pin: {extra[:5]}")
    report("signal pins", not faults and bool(signals),
           f"{len(signals)} LEF pins against GDS pin shapes and labels" + (f"; {len(faults)} faults: {faults[:5]}" if faults else ""))

    # Supply pins: the LEF shapes are metal in the GDS, each net is labelled on them,
    # and every feed point of the sign-off configuration falls on a LEF shape of its layer
    faults = []
    supplies = [pin for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    for pin in supplies:
        for layer in {layer for layer, box in pin["shapes"]}:
            region = db.Region()
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer:
                    region.insert(db.Box(*(round(value / dbu) for value in box)))
            metal = db.Region()
            for datatype in (PIN, DRAWING):
                found = shapes(layer, datatype)
                if found is not None:
                    metal.insert(found)
            uncovered = region - metal
            if not uncovered.is_empty():
                faults.append(f"{pin['name']} {layer}: {uncovered.count()} LEF shapes not in GDS metal")
            labels = [point for label_layer, point in gds_labels.get(pin["name"], []) if label_layer == layer]
            if not any(region.interacting(db.Region(db.Box(round(x / dbu) - 1, round(y / dbu) - 1,
                                                           round(x / dbu) + 1, round(y / dbu) + 1))).count()
                       for x, y in labels):
                faults.append(f"{pin['name']} {layer}: no GDS label on its shapes")
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    feeds = 0
    for net, points in sources.items():
        pin = macro["pins"].get(net)
        if pin is None:
            faults.append(f"feed net {net} is no LEF pin")
            continue
        for layer, x, y in points:
            feeds += 1
            if not any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for shape_layer, box in pin["shapes"]):
                faults.append(f"{net} feed point {layer} ({x}, {y}) on no LEF shape")
    if feeds == 0:
        faults.append("no feed points under [power] sources in the configuration")
    layers = sorted({layer for pin in supplies for layer, box in pin["shapes"]})
    report("supply pins", not faults and len(supplies) == 2,
           f"{[pin['name'] for pin in supplies]} on {layers}, {feeds} feed points" + (f"; faults: {faults[:5]}" if faults else ""))

    # Obstructions close met1 to met4 over the whole outline
    faults = []
    die = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))
    for layer in ("met1", "met2", "met3", "met4"):
        closed = db.Region()
        for box in macro["obs"].get(layer, []):
            closed.insert(db.Box(*(round(value / dbu) for value in box)))
        if not (die - closed).is_empty():
            faults.append(f"{layer} open over {(die - closed).area() * dbu * dbu:.1f} um2")
    report("obstructions", not faults, "met1 to met4 closed over the outline" if not faults else "; ".join(faults))

    return {pin["name"] for pin in macro["pins"].values()}


# Netlists
def module_ports(text):
    match = re.search(r"module\s+edpcch_det\s*\((.*?)\);", text, re.S)
    if not match:
        return None
    ports = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        width = declaration.group(2)
        for name in declaration.group(3).replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def instances(text):
    return re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M)


def check_netlist(lef_pins):
    simulation = os.path.join(views, "edpcch_det.v")
    lvs = os.path.join(views, "edpcch_det_pg.v")
    for path in (simulation, lvs):
        if not os.path.exists(path):
            report("netlists", False, f"no {path}")
            return
    with open(simulation) as handle:
        sim_text = handle.read()
    with open(lvs) as handle:
        lvs_text = handle.read()
    sim_cells = instances(sim_text)
    lvs_cells = instances(lvs_text)
    faults = []
    physical = [name for cell, name in sim_cells if PHYSICAL.search(cell)]
    if physical:
        faults.append(f"{len(physical)} physical-only cells in the simulation netlist, first {physical[0]}")
    missing = {name for cell, name in sim_cells} - {name for cell, name in lvs_cells}
    if missing:
        faults.append(f"{len(missing)} simulation instances missing from the LVS netlist")
    if not any(PHYSICAL.search(cell) for cell, name in lvs_cells):
        faults.append("no tap cells in the LVS netlist")
    unpowered = 0
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", lvs_text, re.M | re.S):
        body = match.group(3)
        if not (re.search(r"\.(VPWR|vccd1)\(VDD\)", body) and re.search(r"\.(VGND|vssd1)\(VSS\)", body)):
            unpowered += 1
    if unpowered:
        faults.append(f"{unpowered} instances without VDD and VSS in the LVS netlist")
    sim_ports = module_ports(sim_text)
    lvs_ports = module_ports(lvs_text)
    if sim_ports is None or lvs_ports is None:
        faults.append("no module edpcch_det in a netlist")
    elif lef_pins is not None:
        if sim_ports != lef_pins - {"VDD", "VSS"}:
            faults.append(f"simulation ports differ from the LEF pins: {sorted(sim_ports ^ (lef_pins - {'VDD', 'VSS'}))[:5]}")
        if lvs_ports != lef_pins:
            faults.append(f"LVS ports differ from the LEF pins: {sorted(lvs_ports ^ lef_pins)[:5]}")
    report("netlists", not faults,
           f"{len(sim_cells)} cells to simulate, {len(lvs_cells)} for LVS" + (f"; faults: {faults}" if faults else ""))


# Timer sessions
def timer(step, mode, corner, log):
    environment = dict(os.environ, VIEWS=views, CHECK_WORK=work, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_STEP=step,
                       CHECK_SDC_DIR=args.sdc_dir or views, CHECK_LIB_DIR=args.lib_dir or views)
    command = shlex.split(args.timer) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    if status != 0 or f"check_views: {step} session done" not in text:
        raise RuntimeError(f"the {step} session of {mode} at {corner} ended with {status}, see {log}")
    return text


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            port, side, value = line.rstrip("\n").split("\t")
            try:
                number = float(value)
            except ValueError:
                raise RuntimeError(f"unparsed slack '{value}' in {path}")
            slacks[(port, side)] = None if abs(number) > 1e10 else number
    return slacks


def write_wrapper(lib):
    ports = {}
    with open(lib) as handle:
        text = handle.read()
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        ports[match.group(1)] = match.group(2)
    if not ports:
        raise RuntimeError(f"no pins in {lib}")
    buses = {}
    for name, direction in ports.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if index is not None:
            entry["bits"].append(index)
    lines = [f"module edpcch_wrapper ({', '.join(buses)});"]
    for base, entry in buses.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"  edpcch_det u_block ({connections});")
    lines.append("endmodule")
    with open(os.path.join(work, "wrapper.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(ports)


def check_timing(mode, corner):
    label = f"{mode} {corner}"
    flat_log = os.path.join(work, f"flat_{mode}_{corner}.log")
    text = timer("flat", mode, corner, flat_log)

    # Constraints: no warning or error while the file is read, and a clean setup check
    start = text.index(f"check_views: reading edpcch_det_{mode}.sdc")
    end = text.index("check_views: setup checked")
    warnings = [line for line in text[start:end].splitlines()
                if re.search(r"warning|error", line, re.I)]
    unannotated = re.search(r"check_views: (\d+) unannotated drivers, (\d+) of them with loads", text)
    annotated = unannotated is not None and int(unannotated.group(2)) == 0
    report(f"sdc {label}", not warnings,
           f"{len(warnings)} warnings reading and checking edpcch_det_{mode}.sdc on the netlist" +
           (f": {warnings[:3]}" if warnings else ""))
    report(f"spef {label}", annotated,
           f"{unannotated.group(2)} loaded nets without parasitics ({unannotated.group(1)} drivers unannotated)" if unannotated else "no annotation report")

    # Model: port slacks in the wrapper against the flat netlist
    lib = os.path.join(args.lib_dir or views, f"edpcch_det_{mode}_{corner}.lib")
    if not os.path.exists(lib):
        report(f"model {label}", False, f"no {lib}")
        return
    write_wrapper(lib)
    timer("model", mode, corner, os.path.join(work, f"model_{mode}_{corner}.log"))
    flat = read_slacks(os.path.join(work, f"flat_{mode}_{corner}.tsv"))
    model = read_slacks(os.path.join(work, f"model_{mode}_{corner}.tsv"))
    compared = 0
    faults = []
    skipped = sorted({port for port, side in flat if port in left_out})
    worst = (0.0, "")
    lines = []
    for key in sorted(flat):
        ours, theirs = flat[key], model.get(key)
        lines.append(f"{key[0]}\t{key[1]}\t{ours}\t{theirs}\t{left_out.get(key[0], '')}")
        if key[0] in left_out or (ours is None and theirs is None):
            continue
        if ours is None or theirs is None:
            faults.append(f"{key[0]} {key[1]}: flat {ours}, model {theirs}")
            continue
        compared += 1
        difference = theirs - ours
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{key[0]} {key[1]}")
        if abs(difference) > TOLERANCE_NS:
            faults.append(f"{key[0]} {key[1]}: flat {ours:.3f}, model {theirs:.3f}")
    with open(os.path.join(work, f"compare_{mode}_{corner}.tsv"), "w") as handle:
        handle.write("port\tside\tflat_ns\tmodel_ns\tleft out\n" + "\n".join(lines) + "\n")
    report(f"model {label}", compared > 0 and not faults,
           f"{compared} port slacks compared, largest difference {worst[0] * 1000:+.0f} ps at {worst[1]}, "
           f"{len(skipped)} ports left out ({', '.join(skipped)})" +
           (f"; {len(faults)} beyond {TOLERANCE_NS * 1000:.0f} ps: {faults[:4]}" if faults else ""))


# Ports that the comparison leaves out
# A reset is bounded by a delay that ignores clock latency, which a timing model can't
# hold: the model times it as a recovery check from the clock pin instead. An unread
# input has no path at all.
with open(args.config, "rb") as handle:
    settings = tomllib.load(handle)
with open(settings["design"]) as handle:
    design = json.load(handle)
left_out = {entry["port"]: "reset" for entry in [design["reset"]] + design.get("more_resets", [])}
for entry in settings.get("allow", []):
    if entry.get("what") == "unread_input":
        left_out.update({name: "unread" for name in entry["names"]})

parts = args.only.split(",")
print(f"check_views: views in {views}, {args.run}", flush=True)
lef_pins = None
try:
    if "layout" in parts:
        lef_pins = check_layout()
    if "netlist" in parts:
        check_netlist(lef_pins)
    if "timing" in parts:
        for mode in args.modes.split(","):
            for corner in args.corners.split(","):
                check_timing(mode, corner)
except Exception as error:
    report("run", False, f"stopped: {error}")

passed = sum(1 for name, ok, detail in results if ok)
failed = len(results) - passed
print(f"check_views: {passed} passed, {failed} failed")
sys.exit(0 if results and failed == 0 else 1)
