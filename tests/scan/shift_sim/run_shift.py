#!/usr/bin/env python3
# ==============================================================================
# run_shift.py  Scan shift simulation of a netlist in Icarus
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_LIBERTY = [
    os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/*_TT_*.lib*"),
    os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/fakeram*.lib"),
]

# Flip-flop and latch outputs change this long after their clock, so that a
# zero-delay clock tree cannot race the data it clocks
OUTPUT_DELAY = "0.01"

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"run_shift: FAIL, {message}")
    sys.exit(1)


# ==============================================================================
# Chain description
# ==============================================================================

def read_chains(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {}
            elif fields[0] in ("length", "parity"):
                chains[current][fields[0]] = int(fields[1])
            elif fields[0] in ("scan_in", "scan_out"):
                chains[current][fields[0]] = fields[1]
    if not chains:
        fail(f"no chains in {path}")
    for index, chain in chains.items():
        if "length" not in chain or "parity" not in chain:
            fail(f"chain {index} has no length or parity")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    if sorted(chains) != list(range(len(chains))):
        fail("chains are not numbered from 0")
    return chains


# ==============================================================================
# Netlist
# ==============================================================================

def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    defined = set(re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", text, re.M))
    used = set()
    for cell, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if cell not in KEYWORDS:
            used.add(cell)
    tops = defined - used
    connected = set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", text, re.M))
    return defined, used - defined, connected, tops


# ==============================================================================
# Liberty cell models
# ==============================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


def parse_group(stream):
    """Parses the body of a group after its '{' into (attributes, children)."""
    attributes = {}
    children = []
    pending = []
    for token in stream:
        if token == "}":
            return attributes, children
        if token == ";":
            pending = []
            continue
        if token == "{":
            name = pending[0]
            args = [value for value in pending[2:-1] if value != ","]
            child_attributes, child_children = parse_group(stream)
            children.append((name, args, child_attributes, child_children))
            pending = []
            continue
        if pending and pending[-1] == ")":
            pending = []
        pending.append(token)
        if len(pending) == 3 and pending[1] == ":":
            attributes[pending[0]] = pending[2]
            pending = []
    return attributes, children


def cell_blocks(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[name] = (int(start.group(1)), int(end.group(1)))
    blocks = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in blocks:
            continue
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        blocks[name] = (text[match.end():position], types)
    return blocks


def expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    function = re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", function)
    return function


def model(name, body, types):
    attributes, children = parse_group(tokens(body))
    ports = []
    declarations = []
    statements = []
    for group, args, group_attributes, group_children in children:
        if group not in ("pin", "bus"):
            continue
        direction = group_attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            continue
        pin = args[0]
        width = ""
        if group == "bus":
            bit_from, bit_to = types[group_attributes["bus_type"]]
            width = f"[{bit_from}:{bit_to}] "
        ports.append(pin)
        declarations.append(f"  {direction} {width}{pin};")
        if direction == "output":
            function = group_attributes.get("function") or group_attributes.get("state_function")
            if function:
                statements.append(f"  assign {pin} = {expression(function)};")
            else:
                statements.append(f"  assign {pin} = 'x;")

    for group, args, group_attributes, _ in children:
        if group == "ff":
            state, inverse = args[0], args[1]
            declarations.append(f"  reg {state};")
            edge = "negedge" if group_attributes["clocked_on"].strip().startswith("!") else "posedge"
            clock = group_attributes["clocked_on"].strip().lstrip("!")
            events = [f"{edge} {clock}"]
            clear = group_attributes.get("clear")
            preset = group_attributes.get("preset")
            body_lines = []
            if clear:
                declarations.append(f"  wire {state}_clear = {expression(clear)};")
                events.append(f"posedge {state}_clear")
                body_lines.append(f"if ({state}_clear) {state} <= #{OUTPUT_DELAY} 1'b0;")
            if preset:
                declarations.append(f"  wire {state}_preset = {expression(preset)};")
                events.append(f"posedge {state}_preset")
                body_lines.append(f"{'else ' if body_lines else ''}if ({state}_preset) {state} <= #{OUTPUT_DELAY} 1'b1;")
            next_state = f"{state} <= #{OUTPUT_DELAY} {expression(group_attributes['next_state'])};"
            body_lines.append(f"else {next_state}" if body_lines else next_state)
            statements.append(f"  always @({' or '.join(events)}) begin")
            statements.extend(f"    {line}" for line in body_lines)
            statements.append("  end")
            declarations.append(f"  wire {inverse} = ~{state};")
        elif group == "latch":
            state, inverse = args[0], args[1]
            declarations.append(f"  reg {state};")
            enable = expression(group_attributes["enable"])
            data = expression(group_attributes["data_in"])
            statements.append(f"  always @* if ({enable}) {state} <= #{OUTPUT_DELAY} {data};")
            declarations.append(f"  wire {inverse} = ~{state};")
        elif group == "statetable":
            # Integrated clock gates: a latch, open while the clock is low, on
            # the enable and test enable
            enable = [p for g, a, ga, _ in children if g == "pin" and ga.get("clock_gate_enable_pin") == "true" for p in a]
            test = [p for g, a, ga, _ in children if g == "pin" and ga.get("clock_gate_test_pin") == "true" for p in a]
            clock = [p for g, a, ga, _ in children if g == "pin" and ga.get("clock_gate_clock_pin") == "true" for p in a]
            if len(clock) != 1 or len(enable) != 1:
                fail(f"cannot model the state table of {name}")
            state = next(ga["internal_node"] for g, a, ga, _ in children if g == "pin" and "internal_node" in ga)
            gate = " | ".join(enable + test)
            declarations.append(f"  reg {state};")
            statements.append(f"  always @* if (!{clock[0]}) {state} = {gate};")

    lines = [f"module {name} ({', '.join(ports)});"]
    lines.extend(declarations)
    lines.extend(statements)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, connected, liberty_patterns, path):
    files = sorted({file for pattern in liberty_patterns for file in glob.glob(pattern)})
    if not files:
        fail("no Liberty files found")
    models = {}
    for file in files:
        missing = cells - set(models)
        if not missing:
            break
        for name, (body, types) in cell_blocks(file, missing).items():
            models[name] = model(name, body, types)
    # Tap, fill and other physical cells have no Liberty view and no pins
    missing = cells - set(models)
    for name in missing - connected:
        models[name] = f"module {name} ();\nendmodule\n"
    missing &= connected
    if missing:
        fail(f"no Liberty model for {', '.join(sorted(missing))}")
    with open(path, "w") as stream:
        stream.write("`timescale 1ns / 1ps\n")
        for name in sorted(models):
            stream.write(models[name])


# ==============================================================================
# Run
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", help="top module, by default the one no other module instantiates")
    parser.add_argument("--liberty", action="append", help="Liberty files or patterns for the cell models")
    parser.add_argument("--work", help="folder for the models and the compiled bench")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"no file at {path}")
    chains = read_chains(args.chains)
    defined, cells, connected, tops = read_netlist(args.netlist)
    top = args.top
    if top is None:
        if len(tops) != 1:
            fail(f"cannot tell the top module among {sorted(tops)}; give --top")
        top = tops.pop()
    elif top not in defined:
        fail(f"no module {top} in {args.netlist}")

    work = args.work or tempfile.mkdtemp(prefix="shift_sim.")
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "cells.v")
    write_models(cells, connected, args.liberty or DEFAULT_LIBERTY, models)

    count = len(chains)
    lengths = "".join(f"16'd{chains[k]['length']}, " for k in reversed(range(count)))[:-2]
    parities = "".join(str(chains[k]["parity"]) for k in reversed(range(count)))
    with open(os.path.join(work, "chains.svh"), "w") as stream:
        stream.write(f"localparam int CHAINS = {count};\n")
        stream.write(f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};\n")
        stream.write(f"localparam logic [{16 * count - 1}:0] LENGTHS = {{{lengths}}};\n")
        stream.write(f"localparam logic [{count - 1}:0] PARITIES = {count}'b{parities};\n")

    binary = os.path.join(work, "shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, f"-DDUT={top}", "-I", work, "-s", "shift_tb",
                       os.path.join(HERE, "shift_tb.sv"), models, os.path.abspath(args.netlist)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog could not compile the bench")

    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "SHIFT PASS" not in result.stdout:
        print(result.stderr, end="")
        fail(f"shift through {count} chains of {args.netlist}")
    print(f"run_shift: PASS, {count} chains of {min(c['length'] for c in chains.values())} "
          f"to {max(c['length'] for c in chains.values())} flip-flops")


if __name__ == "__main__":
    main()
