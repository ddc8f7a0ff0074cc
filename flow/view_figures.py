#!/usr/bin/env python3
# ==============================================================================
# view_figures.py  Figures tables of the hand-off views
# ==============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views", help="views folder of make views")
parser.add_argument("checks", help="folder of the views check, tests/views/run.sh")
parser.add_argument("--run", required=True, help="run name for the tables, such as R13")
args = parser.parse_args()

design = "arbroath_evl"


def fail(message):
    sys.exit(f"view_figures: {message}")


def read(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as stream:
        return stream.read()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ==============================================================================
# Abstract
# ==============================================================================

lef = read(os.path.join(args.views, f"{design}.lef"))
width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
edges = {}
for match in re.finditer(r"PIN (\S+)\n(.*?)END \1", lef, re.S):
    name, body = match.groups()
    if name in ("VDD", "VSS"):
        continue
    layer = re.search(r"LAYER (\S+)", body).group(1)
    x0, y0, x1, y1 = map(float, re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body).groups())
    if x0 == 0:
        edge, position = "West", (y0 + y1) / 2
    elif x1 == width:
        edge, position = "East", (y0 + y1) / 2
    elif y0 == 0:
        edge, position = "South", (x0 + x1) / 2
    else:
        edge, position = "North", (x0 + x1) / 2
    edges.setdefault((edge, layer), []).append(position)

# ==============================================================================
# Clocks
# ==============================================================================

clock_rows = []
for corner, name in (("slow", "SS"), ("fast", "FF")):
    liberty = read(os.path.join(args.views, f"{design}_{corner}.lib"))
    clocks = read(os.path.join(args.views, f"{design}_{corner}.clocks"))
    for clock, port in (("clk", "clk"), ("tck", "jtag_tck")):
        body = re.search(rf'pin\("{port}"\)\s*\{{(.*?)\n    \}}', liberty, re.S)
        if not body:
            fail(f"no pin {port} in the {corner} model")
        tree = {}
        for kind, values in re.findall(r"timing_type : (min|max)_clock_tree_path;.*?values\(\"([\d.]+)\"\)", body.group(1), re.S):
            tree.setdefault(kind, []).append(float(values))
        line = re.search(rf"^clock\s+{clock}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", clocks, re.M)
        if not line or "min" not in tree or "max" not in tree:
            fail(f"no arrival of {clock} in the {corner} views")
        mean, early, late = line.groups()
        clock_rows.append((name, f"``{port}``", f"{min(tree['min']):.1f}", f"{max(tree['max']):.1f}", mean, early, late))

# ==============================================================================
# Port slacks
# ==============================================================================

slack_rows = []
kind_rows = []
notes = []
for corner, name in (("slow", "SS"), ("fast", "FF")):
    log = read(os.path.join(args.checks, f"time_top_{corner}.log"))
    for match in re.finditer(r"^time_top: (\S+)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S+)$", log, re.M):
        group, check, model, flat, difference = match.groups()
        if group == "ports":
            continue
        ports, direction = group.split(",")
        slack_rows.append((name, f"``{ports}``", direction, check, model, flat, difference))
    for match in re.finditer(r"^time_top: model minus sign-off, (\w+) (\w+): (\d+) ports, (\S+) to (\S+) ps, median (\S+) ps", log, re.M):
        direction, check, count, low, high, median = match.groups()
        kind_rows.append((name, direction, check, count, low, median, high))
    note = re.search(r"^time_top: note, hold at the outputs reads up to ([\d.]+) ps better on the model than flat \((\S+)\)", log, re.M)
    if note:
        notes.append((name, note.group(1), note.group(2)))

# ==============================================================================
# Check steps
# ==============================================================================

step_rows = []
for step, label in (("place_top", "Abstract and models at a small top"),
                    ("time_top_slow", "Port budgets on the SS model"),
                    ("time_top_fast", "Port budgets on the FF model"),
                    ("check_chains", "Chain description on the final database"),
                    ("check_gds", "Stream view")):
    verdicts = re.findall(r"^\w+: (PASS|FAIL)(?:, (\d+) faults?)?$", read(os.path.join(args.checks, f"{step}.log")), re.M)
    if not verdicts:
        fail(f"no verdict in {step}.log")
    verdict, count = verdicts[-1]
    step_rows.append((label, verdict if not count else f"{verdict}, {count} fault{'' if count == '1' else 's'}"))

# ==============================================================================
# Chains and files
# ==============================================================================

chains = read(os.path.join(args.views, f"{design}.chains"))
lengths = [int(value) for value in re.findall(r"^  length\s+(\d+)", chains, re.M)]
lockups = len(re.findall(r"^  lockup ", chains, re.M))

files = sorted(name for name in os.listdir(args.views) if not name.startswith("."))

# ==============================================================================
# Output
# ==============================================================================

print(f".. Generated by flow/view_figures.py from the views and views check of run {args.run}.")
print(".. Rebuild it with: python3 flow/view_figures.py VIEWS_FOLDER CHECK_FOLDER --run RUN")
print()
print(f"The abstract of run {args.run} is {width:.3f} by {height:.3f} um. Its signal pins lie")
print("on the edges and layers given in the table below, with their span along the edge")
print("in um from the lower-left corner.")
print()
rows = [(edge, layer, len(positions), f"{min(positions):.1f} to {max(positions):.1f}")
        for (edge, layer), positions in sorted(edges.items())]
print(table(("Edge", "Layer", "Pins", "Span, um"), rows))
print()
print(f"The clock insertion of the timing models of run {args.run} is given in the table")
print("below in ps. The earliest and latest are the tree's extremes over every register,")
print("and the mean arrival at the registers is the point from which the port budgets")
print("count. Early and late are the derated arrival of the register that stands for")
print("the mean.")
print()
print(table(("Corner", "Clock", "Earliest", "Latest", "Mean", "Early", "Late"), clock_rows))
print()
print(f"The worst port slacks of the models of run {args.run} at a top that applies the")
print("specification's budgets are given in the table below in ps, beside the worst of")
print("sign-off's flat run for the ports that sign-off lists, and the largest difference")
print("of one port between the two.")
print()
print(table(("Corner", "Ports", "Direction", "Check", "Model", "Sign-off", "Difference"), slack_rows))
print()
print(f"The differences of each port's slack on the model of run {args.run} from sign-off's")
print("flat slack are summarized in the table below in ps, where a positive difference")
print("means that the model reads better than flat timing.")
print()
print(table(("Corner", "Direction", "Check", "Ports", "Least", "Median", "Largest"), kind_rows))
print()
print(f"The steps of the views check of run {args.run} ended as the table below gives.")
print()
print(table(("Step", "Result"), step_rows))
print()
print(f"The chain description of run {args.run} lists {len(lengths)} chains of {min(lengths)} to")
print(f"{max(lengths)} elements, {sum(lengths):,} in all, with {lockups} lockup latches. The views folder")
print(f"holds {', '.join('``' + name + '``' for name in files)}.")
