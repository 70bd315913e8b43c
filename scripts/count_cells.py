#!/usr/bin/env python3
"""Instance counts by stage and cause"""

import argparse
import collections
import os
import re
import sys

# Physical-only masters
# Taps, fill and decap cells are counted apart from the placed logic instances. Antenna
# diodes are physical-only too, but the size figure counts them as logic, so they are
# shown on a line of their own.
PHYSICAL = [
    ("tap", re.compile(r"__tapvpwrvgnd_\d+$")),
    ("decap", re.compile(r"__decap_\d+$")),
    ("fill", re.compile(r"__fill_\d+$")),
]
DIODE = re.compile(r"__diode_\d+$")
MACRO = re.compile(r"^sky130_sram_")

# Names that each step gives its new cells
CAUSES = [
    ("clk_core tree, script", r"clk_core_(root_(east|west|gates|\d+)|node_(gates|\d+)|column_\d+|\d+_(north|south)_(branch|cluster|leaf)_\d+)"),
    ("clk_core tree delay cells, script", r"clk_core_(root|node)_\w+_delay_\d+|u_lane_cg_\d+_u_cell_node_\w+_delay_\d+"),
    ("clock-gate trees, script", r"u_lane_cg_\d+_u_cell_(node(_\w+)?|(\d+_(north|south)_)?(branch|cluster|leaf)_\d+)"),
    ("test clock buffers", r"test_clk_(root|input)\d*"),
    ("clock twins, ECO", r"(clk_core_node_\d+|u_lane_cg_\d+_u_cell_branch_\d+)_twin"),
    ("clk_cpri and hclk trees", r"clkbuf_\w+"),
    ("clock input buffers", r"(clk_core|clk_cpri|hclk)_input\d*"),
    ("test clock legs", r"test_clk_leg_(core|cpri|hclk)\d*"),
    ("rebuffering", r"rebuffer\d+"),
    ("logic rebuilt by setup repair", r"remap\d+"),
    ("slew and load repair", r"load_slew\d+"),
    ("capacitance repair", r"max_cap\d+"),
    ("hold repair", r"hold\d+"),
    ("antenna repair buffers", r"ant(buf|load)\d+"),
    ("port buffers, ECO", r"port_buffer\d+"),
    ("slow drivers, ECO", r"slew_buffer\d+"),
]
CAUSES = [(cause, re.compile("^(" + pattern + ")$")) for cause, pattern in CAUSES]

# Added cells that the what-if removal of scripts/count_cells.tcl may take out
REMOVABLE = re.compile(r"^(rebuffer|load_slew|max_cap|hold)\d+$")

LOGIC_CAUSES = ["synthesis", "tie cells"] + [cause for cause, _ in CAUSES] + ["antenna diodes"]
APART = ["tap", "decap", "fill", "macro"]


def fail(message):
    print(f"count_cells: FAIL {message}", flush=True)
    sys.exit(1)


def read_netlist(path):
    """Instance names and masters of a flat synthesised netlist"""
    cells = {}
    pattern = re.compile(r"^\s+(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"{path}: no cell instances found")
    return cells


def read_components(path):
    """Instance names and masters of the COMPONENTS section of a DEF"""
    components = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        if declared is None:
            fail(f"{path}: no COMPONENTS section")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if not fields or fields[0] != "-":
                if fields and fields[0] == "+":
                    continue
                fail(f"{path}: cannot read the component line {line.strip()!r}")
            components[fields[1].replace("\\", "")] = fields[2]
        else:
            fail(f"{path}: COMPONENTS section has no end")
    if len(components) != declared:
        fail(f"{path}: {declared} components declared, {len(components)} read")
    return components


def classify(name, master, synthesised):
    """Kind of an instance: one of APART, or a logic cause"""
    if MACRO.match(master):
        return "macro"
    for kind, pattern in PHYSICAL:
        if pattern.search(master):
            return kind
    if DIODE.search(master):
        return "antenna diodes" if re.match(r"^ANTENNA_\d+$", name) else None
    if name in synthesised:
        return "synthesis"
    if master == "sky130_fd_sc_hd__conb_1":
        return "tie cells"
    for cause, pattern in CAUSES:
        if pattern.match(name):
            return cause
    return None


def print_table(title, rows, columns, values):
    width = max(len(row) for row in rows + [title]) + 2
    sizes = [max(12, len(column) + 2) for column in columns]
    print(f"{title:<{width}}" + "".join(f"{column:>{size}}" for column, size in zip(columns, sizes)))
    for row in rows:
        print(f"{row:<{width}}" + "".join(f"{values.get((row, column), 0):>{size},}" for column, size in zip(columns, sizes)))


def main():
    parser = argparse.ArgumentParser(description="Count the instances of each stage's DEF by cause")
    parser.add_argument("--netlist", required=True, help="synthesised netlist (1_synth.v)")
    parser.add_argument("--timing", help="buffer table written by scripts/count_cells.tcl")
    parser.add_argument("layouts", nargs="+", help="stage DEFs in flow order")
    arguments = parser.parse_args()

    # Read the synthesised netlist
    netlist = read_netlist(arguments.netlist)
    macros = sum(1 for master in netlist.values() if MACRO.match(master))
    print(f"count_cells: {arguments.netlist}: {len(netlist):,} cells, {macros} of them SRAM macros, "
          f"{len(netlist) - macros:,} standard cells", flush=True)

    # Read and class each stage
    stages = []
    kinds = {}
    for path in arguments.layouts:
        stage = os.path.splitext(os.path.basename(path))[0]
        components = read_components(path)
        unknown = []
        stage_kinds = {}
        for name, master in components.items():
            kind = classify(name, master, netlist)
            if kind is None:
                unknown.append(f"{name} ({master})")
            stage_kinds[name] = kind
        if unknown:
            fail(f"{path}: {len(unknown)} instances of no known class: {', '.join(unknown[:5])}")
        print(f"count_cells: {path}: {len(components):,} instances read, all classed", flush=True)
        stages.append((stage, components))
        kinds[stage] = stage_kinds

    # Count each stage by kind
    print()
    names = [stage for stage, _ in stages]
    totals = {}
    for stage, components in stages:
        counter = collections.Counter(kinds[stage].values())
        for kind, count in counter.items():
            totals[(kind, stage)] = count
        totals[("placed logic instances", stage)] = sum(count for kind, count in counter.items() if kind not in APART)
        totals[("  of which antenna diodes", stage)] = counter["antenna diodes"]
        missing = sum(1 for name, master in netlist.items() if not MACRO.match(master) and name not in components)
        totals[("synthesised cells gone", stage)] = missing
    print_table("Instances in each DEF", ["placed logic instances", "  of which antenna diodes", "synthesis",
                                          "synthesised cells gone"] + APART, names, totals)

    # Count the survivors of the last stage by cause and the stage that added them
    last, components = stages[-1]
    first_seen = {}
    for stage, stage_components in stages:
        for name in stage_components:
            first_seen.setdefault(name, stage)
    survivors = {}
    for name in components:
        kind = kinds[last][name]
        survivors[(kind, first_seen[name])] = survivors.get((kind, first_seen[name]), 0) + 1
        survivors[(kind, "total")] = survivors.get((kind, "total"), 0) + 1
    rows = [cause for cause in LOGIC_CAUSES if survivors.get((cause, "total"))]
    for stage in names + ["total"]:
        survivors[("placed logic instances", stage)] = sum(survivors.get((cause, stage), 0) for cause in rows)
    print()
    print_table(f"In {last} by cause and stage added", rows + ["placed logic instances"], names + ["total"], survivors)

    # Count what each stage added, took away and resized
    churn = {}
    for (previous, before), (stage, after) in zip(stages, stages[1:]):
        added = [name for name in after if name not in before]
        removed = [name for name in before if name not in after]
        resized = sum(1 for name in after if name in before and before[name] != after[name])
        for name in added:
            key = (kinds[stage][name], stage)
            churn[key] = churn.get(key, 0) + 1
        for name in removed:
            key = ("taken out: " + kinds[previous][name], stage)
            churn[key] = churn.get(key, 0) + 1
        churn[("resized in place", stage)] = resized
    if churn:
        rows = sorted({row for row, _ in churn}, key=lambda row: (row.startswith("taken out"), row == "resized in place", row))
        print()
        print_table("Added and taken out by each stage", rows, names[1:], churn)

    # Sum the buffer table of the timing pass
    if arguments.timing:
        summarise_timing(arguments.timing, kinds[last], components)

    print()
    print(f"count_cells: PASS {last}: {survivors[('placed logic instances', 'total')]:,} placed logic instances, "
          f"every instance classed")


def summarise_timing(path, kinds, components):
    """Added buffers by cause and by the slack and slew on their outputs"""
    bands = ["setup > 3 ns", "setup 1-3 ns", "setup < 1 ns", "no timing"]
    figures = {}
    rows = set()
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["name", "master", "setup", "hold", "slew", "fanout", "test_only"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.split()
            if len(fields) != 7:
                fail(f"{path}: cannot read {line.strip()!r}")
            name, master, setup, hold, slew, fanout, test_only = fields
            name = name.replace("\\", "")
            if name not in components:
                fail(f"{path}: {name} is not in the layout")
            cause = kinds[name]
            if cause == "synthesis":
                continue
            if setup == "-" or abs(float(setup)) > 1e6:
                band = "no timing"
            else:
                band = "setup > 3 ns" if float(setup) > 3.0 else "setup 1-3 ns" if float(setup) > 1.0 else "setup < 1 ns"
            rows.add(cause)
            figures[(cause, band)] = figures.get((cause, band), 0) + 1
            if test_only == "1":
                figures[(cause, "scan only")] = figures.get((cause, "scan only"), 0) + 1
            if (REMOVABLE.match(name) and re.search(r"__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+)_\d+$", master)
                    and band == "setup > 3 ns" and test_only == "0" and float(hold) > 1.0):
                figures[(cause, "candidates")] = figures.get((cause, "candidates"), 0) + 1
    rows = sorted(rows)
    for column in bands + ["scan only", "candidates"]:
        figures[("total", column)] = sum(figures.get((row, column), 0) for row in rows)
    print()
    print_table("Added buffers and inverters by setup slack at ss", rows + ["total"], bands + ["scan only", "candidates"], figures)


if __name__ == "__main__":
    main()
