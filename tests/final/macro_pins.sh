#!/usr/bin/env bash
# ============================================================================
# macro_pins.sh  Macro input timing at SS and at FF
# ============================================================================
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
work="${MACRO_PINS_WORK:-$here/../../build/checks/macro_pins}"
threads="${MACRO_PINS_THREADS:-2}"
mkdir -p "$work"

# One corner a session, since a second loaded corner mixes the clock
# arrivals that the SDC's port delays are placed on
failed=0
for corner in SS FF; do
  log="$work/$corner.log"
  MACRO_PINS_CORNER=$corner openroad -no_init -no_splash -threads "$threads" \
    -exit "$here/macro_pins.tcl" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^MACRO_PINS PASS $corner\$" "$log"; then
    sed -n '/^Macro input timing/,$p' "$log"
  else
    grep -q '^Macro input timing' "$log" && sed -n '/^Macro input timing/,$p' "$log" || tail -n 20 "$log"
    echo "$corner session ended with status $status"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "MACRO_PINS FAIL"
  exit 1
fi
echo "MACRO_PINS PASS"
