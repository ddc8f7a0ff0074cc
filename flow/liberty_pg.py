#!/usr/bin/env python3
# ==============================================================================
# liberty_pg.py  Supply pins and derated constraints for timing models
# ==============================================================================

import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("--lef", required=True)
parser.add_argument("--arcs", help="derated input constraints from model_arcs.tcl")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"liberty_pg: {message}")


with open(args.lef) as stream:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.M)
if not size:
    fail(f"no SIZE in {args.lef}")
area = float(size.group(1)) * float(size.group(2))

with open(args.model) as stream:
    lines = stream.read().split("\n")

voltage = None
for line in lines:
    found = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)\s*;", line)
    if found:
        voltage = found.group(1)
if voltage is None:
    fail(f"no nom_voltage in {args.model}")

# Derated constraints by (pin, clock pin, timing type, constraint)
arcs = {}
if args.arcs:
    with open(args.arcs) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0] != "arc":
                continue
            _, port, clock_pin, edge, check, input_rf, margin = fields
            timing_type = f"{check}_{'rising' if edge == 'rise' else 'falling'}"
            arcs[(port, clock_pin, timing_type, f"{input_rf}_constraint")] = float(margin)

# ==============================================================================
# Rewrite
# ==============================================================================

output = []
supplies_seen = []
signal_pins = 0
skip_depth = 0
current_pin = None
related_pin = None
timing_type = None
constraint = None
replaced = set()
for line in lines:
    if skip_depth:
        skip_depth += line.count("{") - line.count("}")
        continue

    if re.match(r"\s*nom_voltage\s*:", line):
        output.append(line)
        output.append(f"  voltage_map (VDD, {voltage});")
        output.append("  voltage_map (VSS, 0.0);")
        continue

    # write_timing_model leaves the semicolon off the area, which holds the
    # cells' area only. The top needs the outline.
    if re.match(r"\s*area\s*:", line):
        output.append(f"    area : {area:.3f};")
        continue

    pin = re.match(r"(\s*)pin\(\"?([^\")]+)\"?\)\s*\{", line)
    if pin and pin.group(2) in SUPPLIES:
        indent, name = pin.groups()
        skip_depth = line.count("{") - line.count("}")
        output.append(f'{indent}pg_pin("{name}") {{')
        output.append(f"{indent}  voltage_name : {name};")
        output.append(f"{indent}  pg_type : {SUPPLIES[name]};")
        output.append(f"{indent}}}")
        supplies_seen.append(name)
        continue

    found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
    if found:
        related_pin = found.group(1)
    found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if found:
        timing_type = found.group(1)
    found = re.match(r"\s*(rise_constraint|fall_constraint)\(", line)
    if found:
        constraint = found.group(1)
    found = re.match(r'(\s*)values\("([-\d.]+)"\);', line)
    if found and constraint:
        key = (current_pin, related_pin, timing_type, constraint)
        if key in arcs:
            line = f'{found.group(1)}values("{arcs[key]:.5f}");'
            replaced.add(key)
        constraint = None
    if re.match(r"\s*timing\(\)\s*\{", line):
        related_pin = timing_type = constraint = None

    output.append(line)
    if pin:
        current_pin = pin.group(2)
        indent = pin.group(1)
        output.append(f'{indent}  related_power_pin : "VDD";')
        output.append(f'{indent}  related_ground_pin : "VSS";')
        signal_pins += 1

if sorted(supplies_seen) != sorted(SUPPLIES):
    fail(f"supply pins {sorted(supplies_seen)} in {args.model}, VDD and VSS expected")
if signal_pins == 0:
    fail(f"no signal pins in {args.model}")
if args.arcs and not arcs:
    fail(f"no constraints in {args.arcs}")
missing = sorted(set(arcs) - replaced)
if missing:
    fail(f"{len(missing)} derated constraints have no arc in the model, the first {missing[0]}")

with open(args.out, "w") as stream:
    stream.write("\n".join(output))
print(f"liberty_pg: {args.out}, {signal_pins} signal pins on VDD and VSS at {voltage} V, area {area:.3f} um2,"
      f" {len(replaced)} input constraints derated")
