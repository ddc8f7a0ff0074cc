#!/usr/bin/env python3
# ==============================================================================
# ir_levels.py  Static drop split by grid level
# ==============================================================================

import argparse
import csv
import heapq
import math
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="sign-off ir folder, with NET.current.csv and NET.voltage.csv")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--macro", default="", help="instance name of the macro to split (default: worst macro)")
arguments = parser.parse_args()

folder = os.path.realpath(arguments.folder)
def_path = os.path.join(os.path.dirname(folder), "layout", "final.def")
for path in [def_path] + [os.path.join(folder, f"{net}.{kind}") for net in arguments.nets.split(",")
                          for kind in ("current.csv", "voltage.csv", "tcl")]:
    if not os.path.isfile(path):
        sys.exit(f"ir_levels: missing {path}")

# ==============================================================================
# Widths and cuts from the routed DEF
# ==============================================================================

# Each layer edge of the solver's network gets the width of its layer's
# straps, and each via edge an equal share of its layer's cuts. The fakeram
# M4 supply bars are library pins, so they are absent from the DEF.
pin_width_m4 = 0.096

with open(def_path) as stream:
    text = stream.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
via_cuts = {}
via_layer = {}
for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", text.split("\nVIAS", 1)[1].split("END VIAS")[0], re.M):
    rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
    if rowcol:
        cuts = int(rowcol.group(1)) * int(rowcol.group(2))
        layer = re.search(r"LAYERS \S+ (\S+) \S+", body).group(1)
    else:
        rects = re.findall(r"RECT (V\d) ", body)
        cuts = len(rects)
        layer = rects[0]
    via_cuts[name] = cuts
    via_layer[name] = layer

special = text.split("\nSPECIALNETS", 1)[1].split("END SPECIALNETS")[0]
net_geometry = {}
net_kind = {}
for block in special.split("\n    - ")[1:]:
    net = block.split()[0]
    net_kind[net] = re.search(r"\+ USE (\w+)", block).group(1)
    widths = defaultdict(lambda: defaultdict(int))
    cuts = defaultdict(int)
    for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) ([^\n]*)", block):
        via = re.search(r"\) (\S+)\s*$", rest)
        if via and via.group(1) in via_cuts:
            cuts[via_layer[via.group(1)]] += via_cuts[via.group(1)]
        elif int(width) > 0:
            widths[layer][int(width)] += 1
    net_geometry[net] = ({layer: max(counts, key=counts.get) / dbu for layer, counts in widths.items()}, cuts)

# ==============================================================================
# Network of one net
# ==============================================================================

def level_of(layer0, layer1, macro_path):
    pair = {layer0, layer1}
    if pair <= {"M8", "M9"}:
        return "pad, M9 and M8 mesh"
    if pair <= {"M7", "M8"}:
        return "M7 straps"
    if pair <= {"M6", "M7"}:
        return "M6 straps"
    if pair <= {"M5", "M6"}:
        return "M5 straps"
    if macro_path and pair <= {"M4", "M5"}:
        return "macro M4 pins"
    if pair <= {"M2", "M3", "M4", "M5"}:
        return "via stack M5 to M2"
    return "M2 and M1 rails"

levels = ["pad, M9 and M8 mesh", "M7 straps", "M6 straps", "M5 straps", "via stack M5 to M2",
          "M2 and M1 rails", "macro M4 pins"]


def analyse(net):
    widths, cuts = net_geometry[net]
    widths.setdefault("M4", pin_width_m4)
    with open(os.path.join(folder, f"{net}.tcl")) as stream:
        script = stream.read()
    ohms = re.search(r"set ::so::ohms \[list (.*?)\]", script).group(1).replace('"', "").split()
    ohms = dict(zip(ohms[0::2], map(float, ohms[1::2])))
    volts = float(re.search(r'set ::so::volts "([^"]+)"', script).group(1))
    sources = [tuple(int(value) / dbu for value in box)
               for box in re.findall(r'\[list "M\d+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', script)]

    index = {}
    names = []
    edges = []
    via_edges = defaultdict(int)
    with open(os.path.join(folder, f"{net}.current.csv")) as stream:
        rows = csv.reader(stream)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            ends = []
            for key in ((layer0, x0, y0), (layer1, x1, y1)):
                if key not in index:
                    index[key] = len(names)
                    names.append((key[0], float(key[1]), float(key[2])))
                ends.append(index[key])
            edges.append((ends[0], ends[1], float(current)))
            if layer0 != layer1:
                via_edges["V" + str(min(int(layer0[1:]), int(layer1[1:])))] += 1

    adjacency = [[] for _ in names]
    for number, (node0, node1, current) in enumerate(edges):
        layer0, x0, y0 = names[node0]
        layer1, x1, y1 = names[node1]
        if layer0 == layer1:
            resistance = ohms[layer0] * math.hypot(x1 - x0, y1 - y0) / widths[layer0]
        else:
            via = "V" + str(min(int(layer0[1:]), int(layer1[1:])))
            share = cuts.get(via, 0) / via_edges[via]
            resistance = ohms[via] / max(share, 1.0)
        drop = current * resistance
        adjacency[node0].append((node1, drop, number))
        adjacency[node1].append((node0, drop, number))

    # The drop at a node is the least sum of |I|R over paths from a feed
    # point, which is exact for a network fed from sources of one sign
    distance = [math.inf] * len(names)
    parent = [-1] * len(names)
    heap = []
    top = max(name[0] for name in names)
    for node, (layer, x, y) in enumerate(names):
        if layer == top and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in sources):
            distance[node] = 0.0
            heap.append((0.0, node))
    if not heap:
        sys.exit(f"ir_levels: no {net} node lies on a feed point")
    heapq.heapify(heap)
    while heap:
        drop, node = heapq.heappop(heap)
        if drop > distance[node]:
            continue
        for other, step, number in adjacency[node]:
            if drop + step < distance[other]:
                distance[other] = drop + step
                parent[other] = number
                heapq.heappush(heap, (drop + step, other))

    # Reported drops of every instance
    by_layer = defaultdict(list)
    for node, (layer, x, y) in enumerate(names):
        by_layer[layer].append((x, y, node))
    grid = defaultdict(list)
    for x, y, node in by_layer["M1"]:
        grid[(round(x), round(y))].append((x, y, node))

    def nearest_m1(x, y):
        best = None
        for gx in (round(x) - 1, round(x), round(x) + 1):
            for gy in (round(y) - 1, round(y), round(y) + 1):
                for nx, ny, node in grid.get((gx, gy), []):
                    gap = math.hypot(nx - x, ny - y)
                    if best is None or gap < best[0]:
                        best = (gap, node)
        return best[1] if best else None

    reported = []
    with open(os.path.join(folder, f"{net}.voltage.csv")) as stream:
        rows = csv.reader(stream)
        next(rows)
        for instance, terminal, layer, x, y, voltage in rows:
            drop = volts - float(voltage) if net_kind[net] == "POWER" else float(voltage)
            reported.append((drop, instance.replace("\\", ""), float(x), float(y)))
    reported.sort(reverse=True)
    return names, edges, distance, parent, reported, nearest_m1, by_layer, volts


def split(names, edges, distance, parent, node, macro_path):
    shares = defaultdict(float)
    while parent[node] >= 0:
        node0, node1, current = edges[parent[node]]
        other = node0 if node1 == node else node1
        shares[level_of(names[node0][0], names[node1][0], macro_path)] += distance[node] - distance[other]
        node = other
    return shares, names[node]


# ==============================================================================
# Report
# ==============================================================================

for net in arguments.nets.split(","):
    names, edges, distance, parent, reported, nearest_m1, by_layer, volts = analyse(net)

    cells = [row for row in reported if not row[1].endswith("u_macro")]
    macros = [row for row in reported if row[1].endswith("u_macro")]
    if arguments.macro:
        macros = [row for row in macros if row[1] == arguments.macro] or macros

    # Model against the solver, over every cell
    errors = []
    for drop, instance, x, y in cells:
        node = nearest_m1(x, y)
        if node is not None and drop > 0:
            errors.append(distance[node] - drop)
    errors.sort(key=abs)
    print(f"{net}: worst drop {reported[0][0] * 1000:.2f} mV ({reported[0][0] / volts * 100:.2f}%) at {reported[0][1]}")
    print(f"{net}: model against solver over {len(errors)} cells, median {errors[len(errors) // 2] * 1000:+.2f} mV,"
          f" 95th {errors[int(len(errors) * 0.95)] * 1000:+.2f} mV")

    targets = []
    drop, instance, x, y = cells[0]
    targets.append((f"worst cell {instance} ({x:.1f}, {y:.1f})", drop, nearest_m1(x, y), False))
    # Every supply pin of a macro joins its one terminal, which the current
    # file leaves out, so the pin fed best gives the macro's drop
    for drop, instance, x, y in macros[:1]:
        pins = [node for px, py, node in by_layer["M4"] if abs(px - x) < 0.01 and abs(py - y) < 5.0]
        pin = min(pins, key=lambda node: distance[node]) if pins else None
        targets.append((f"worst macro {instance} ({x:.1f}, {y:.1f})", drop, pin, True))

    for title, drop, node, macro_path in targets:
        print()
        print(f"{net} {title}")
        if node is None:
            print("  no node of the network at this place")
            continue
        shares, feed = split(names, edges, distance, parent, node, macro_path)
        # The rails take what the solver reports beyond the modelled levels
        modelled = sum(value for level, value in shares.items() if level != "M2 and M1 rails")
        if not macro_path:
            shares["M2 and M1 rails"] = drop - modelled
        print(f"  {'level':<22}{'mV':>8}{'share':>8}")
        for level in levels:
            if level in shares:
                print(f"  {level:<22}{shares[level] * 1000:>8.2f}{shares[level] / drop * 100:>7.0f}%")
        print(f"  {'total (solver)':<22}{drop * 1000:>8.2f}{drop / volts * 100:>7.2f}% of supply")
        print(f"  fed at {feed[0]} ({feed[1]:.1f}, {feed[2]:.1f}); model total {distance[node] * 1000:.2f} mV")
    print()
