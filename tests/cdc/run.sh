#!/usr/bin/env bash
# ============================================================================
# run.sh  Verilator runs of the BIST crossing bench
# ============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${1:-$root/build/cdc}"
mkdir -p "$out"
cd "$root"

if ! command -v verilator > /dev/null; then
  echo "CDC FAIL: verilator is needed"
  exit 1
fi

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "CDC FAIL: no file list in design.json"
  exit 1
}

# Icarus merges a port with the net that drives it, so a force on the
# link's tap_checker would also hold the TAP's register. Verilator keeps
# them apart.
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$out/obj" --top-module evl_cdc_tb -o cdc \
     $files tb/arbroath_evl_tb_pkg.sv tb/models/*.sv tests/xcheck/icg_model.v tb/arbroath_evl_tb_tap.sv \
     tests/cdc/evl_cdc_tb.sv > "$out/compile.log" 2>&1; then
  tail -40 "$out/compile.log"
  echo "CDC FAIL: compile error"
  exit 1
fi

# Clean macros, then a bridge in buffer region 1 that only the checkerboard finds
runs=("clean" "bridge +macro_fault=g_region[1] +macro_fault_kind=bridge +macro_fault_row=3 +macro_fault_bit=180 +fail_bit=1")
failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  args=${run#"$name"}
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/cdc" $args > "$out/$name.log" 2>&1
  status=$?
  cat "$out/$name.log"
  if [ $status -ne 0 ] || ! grep -q "^CDC RUN PASS" "$out/$name.log"; then
    echo "CDC run $name failed"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "CDC FAIL"
  exit 1
fi
echo "CDC PASS"
