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
parser.add_argument("--out-min", help="the model for min analysis, with the earliest clock-to-output arcs")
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

# Derated constraints by (pin, clock pin, timing type, constraint), and
# clock-to-output arrivals by (pin, clock pin, timing type) with the load
# they were measured at
arcs = {}
outputs = {}
loads = {}
if args.arcs:
    with open(args.arcs) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "arc":
                _, port, clock_pin, edge, check, input_rf, margin = fields
                timing_type = f"{check}_{'rising' if edge == 'rise' else 'falling'}"
                arcs[(port, clock_pin, timing_type, f"{input_rf}_constraint")] = float(margin)
            elif fields and fields[0] == "out":
                _, port, clock_pin, edge, side, output_rf, delay, load = fields
                timing_type = f"{'rising' if edge == 'rise' else 'falling'}_edge"
                outputs.setdefault((port, clock_pin, timing_type), {})[(side, output_rf)] = float(delay)
                loads[port] = float(load)


def at_load(index, values, load):
    """Table value at a load, linear between points and beyond the ends."""
    upper = next((position for position in range(1, len(index)) if index[position] >= load), len(index) - 1)
    lower = upper - 1
    return values[lower] + (load - index[lower]) * (values[upper] - values[lower]) / (index[upper] - index[lower])


# The clock-to-output tables keep write_timing_model's load axis and slope,
# which is the port driver's own table, and are moved to pass through the
# derated arrival at the load the session had: the latest in the model, the
# earliest in the min model. OpenSTA keeps only the first of two timing
# groups between the same pins, so the earliest arcs need a library of
# their own (read_liberty -min). The slope carries no derate, about 1 ps per
# 10 fF away from the specification's load at SS.
def rewrite_output(group, pin, capacitance):
    related = timing_type = None
    for line in group:
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found:
            related = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            timing_type = found.group(1)
    key = (pin, related, timing_type)
    if timing_type not in ("rising_edge", "falling_edge"):
        return group, group
    if key not in outputs:
        fail(f"no measured arrival at {pin} from {related} ({timing_type})")
    load = capacitance + loads[pin]
    written = {"max": [], "min": []}
    for side in written:
        table = index = None
        for line in group:
            found = re.match(r"\s*cell_(rise|fall)\(", line)
            if found:
                table = found.group(1)
            elif re.match(r"\s*\w+\(\w*\)\s*\{", line):
                table = None
            found = re.match(r'(\s*)index_1\("([^"]+)"\);', line)
            if found and table:
                index = [float(value) for value in found.group(2).split(",")]
            found = re.match(r'(\s*)values\("([^"]+)"\);', line)
            if found and table:
                values = [float(value) for value in found.group(2).split(",")]
                if (side, table) not in outputs[key] or not index or len(index) != len(values):
                    fail(f"no {side} {table} arrival or no load axis at {pin} from {related}")
                shift = outputs[key][(side, table)] - at_load(index, values, load)
                line = found.group(1) + 'values("' + ",".join(f"{value + shift:.5f}" for value in values) + '");'
            written[side].append(line)
    replaced_outputs.add(key)
    return written["max"], written["min"]

# ==============================================================================
# Rewrite
# ==============================================================================

output = []
output_min = []
supplies_seen = []
comment_seen = False
signal_pins = 0
skip_depth = 0
current_pin = None
direction = None
capacitance = 0.0
related_pin = None
timing_type = None
constraint = None
replaced = set()
replaced_outputs = set()
group = []
group_depth = 0


def emit(line):
    output.append(line)
    output_min.append(line)


for line in lines:
    if skip_depth:
        skip_depth += line.count("{") - line.count("}")
        continue

    # Timing groups of an output are rewritten whole
    if group_depth:
        group.append(line)
        group_depth += line.count("{") - line.count("}")
        if group_depth == 0:
            latest, earliest = rewrite_output(group, current_pin, capacitance)
            output.extend(latest)
            output_min.extend(earliest)
        continue
    if direction == "output" and outputs and re.match(r"\s*timing\(\)\s*\{", line):
        group = [line]
        group_depth = line.count("{") - line.count("}")
        continue

    # The model says where it comes from, and holds no date or path, so that
    # a rebuilt model can be compared with the committed one
    if re.match(r'\s*comment\s*:', line):
        emit('  comment                        : "Generated by make views: OpenROAD write_timing_model'
             ' (flow/timing_model.tcl) and flow/liberty_pg.py, from the final database";')
        comment_seen = True
        continue

    if re.match(r"\s*nom_voltage\s*:", line):
        emit(line)
        emit(f"  voltage_map (VDD, {voltage});")
        emit("  voltage_map (VSS, 0.0);")
        continue

    # write_timing_model leaves the semicolon off the area, which holds the
    # cells' area only. The top needs the outline.
    if re.match(r"\s*area\s*:", line):
        emit(f"    area : {area:.3f};")
        continue

    pin = re.match(r"(\s*)pin\(\"?([^\")]+)\"?\)\s*\{", line)
    if pin and pin.group(2) in SUPPLIES:
        indent, name = pin.groups()
        skip_depth = line.count("{") - line.count("}")
        emit(f'{indent}pg_pin("{name}") {{')
        emit(f"{indent}  voltage_name : {name};")
        emit(f"{indent}  pg_type : {SUPPLIES[name]};")
        emit(f"{indent}}}")
        supplies_seen.append(name)
        continue

    found = re.match(r"\s*direction\s*:\s*(\w+)", line)
    if found:
        direction = found.group(1)
    found = re.match(r"\s*capacitance\s*:\s*([\d.]+)", line)
    if found:
        capacitance = float(found.group(1))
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

    emit(line)
    if pin:
        current_pin = pin.group(2)
        direction = None
        capacitance = 0.0
        indent = pin.group(1)
        emit(f'{indent}  related_power_pin : "VDD";')
        emit(f'{indent}  related_ground_pin : "VSS";')
        signal_pins += 1

if sorted(supplies_seen) != sorted(SUPPLIES):
    fail(f"supply pins {sorted(supplies_seen)} in {args.model}, VDD and VSS expected")
if not comment_seen:
    fail(f"no library comment in {args.model}")
if signal_pins == 0:
    fail(f"no signal pins in {args.model}")
if args.arcs and not arcs:
    fail(f"no constraints in {args.arcs}")
if args.arcs and not outputs:
    fail(f"no clock-to-output arrivals in {args.arcs}")
if outputs and not args.out_min:
    fail("the earliest clock-to-output arcs need a min model (--out-min)")
missing = sorted(set(arcs) - replaced)
if missing:
    fail(f"{len(missing)} derated constraints have no arc in the model, the first {missing[0]}")
missing = sorted(set(outputs) - replaced_outputs)
if missing:
    fail(f"{len(missing)} measured clock-to-output arrivals have no arc in the model, the first {missing[0]}")

with open(args.out, "w") as stream:
    stream.write("\n".join(output))
if args.out_min:
    library = re.compile(r"^library\s*\(\s*(\S+?)\s*\)")
    output_min = [library.sub(lambda found: f"library ({found.group(1)}_min)", line) for line in output_min]
    with open(args.out_min, "w") as stream:
        stream.write("\n".join(output_min))
print(f"liberty_pg: {args.out}, {signal_pins} signal pins on VDD and VSS at {voltage} V, area {area:.3f} um2,"
      f" {len(replaced)} input constraints derated, {len(replaced_outputs)} clock-to-output arcs derated,"
      f" the earliest in {args.out_min}")
