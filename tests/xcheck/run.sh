#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state Icarus run of the RTL from reset
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${1:-$root/build/xcheck}"
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")

cd "$root"
iverilog -g2012 -o "$out/xcheck.vvp" -s evl_xcheck_tb \
  $files tb/arbroath_evl_tb_pkg.sv tb/models/*.sv tests/xcheck/icg_model.v tests/xcheck/evl_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
