#!/usr/bin/env python3
# ==============================================================================
# liberty_pg.py  Supply pins for the written timing model
# ==============================================================================

import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("--lef", required=True)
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

# ==============================================================================
# Rewrite
# ==============================================================================

output = []
supplies_seen = []
signal_pins = 0
skip_depth = 0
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

    output.append(line)
    if pin:
        indent = pin.group(1)
        output.append(f'{indent}  related_power_pin : "VDD";')
        output.append(f'{indent}  related_ground_pin : "VSS";')
        signal_pins += 1

if sorted(supplies_seen) != sorted(SUPPLIES):
    fail(f"supply pins {sorted(supplies_seen)} in {args.model}, VDD and VSS expected")
if signal_pins == 0:
    fail(f"no signal pins in {args.model}")

with open(args.out, "w") as stream:
    stream.write("\n".join(output))
print(f"liberty_pg: {args.out}, {signal_pins} signal pins on VDD and VSS at {voltage} V, area {area:.3f} um2")
