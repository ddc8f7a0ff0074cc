#!/usr/bin/env bash
# ============================================================================
# summary.sh  Summary of the sign-off run and own checks
# ============================================================================
set -uo pipefail

dir="$1"
shift

passed=0
failed=0
signoff_failed=0
echo "=============================================================================="
echo "Sign-off and own checks"
echo "=============================================================================="

for check in "$@"; do
  log="$dir/$check.log"
  line=$(grep -E 'PASS|FAIL|OPEN|ERROR' "$log" 2>/dev/null | tail -n 1)

  # Sign-off's open items leave its exit code at 0, and only its FAIL and
  # ERROR count against the run. The verdict line goes on after the verdict
  # ("SIGNOFF PASS arbroath_evl: 29 passed; ...")
  if [ "$check" = signoff ]; then
    status=$(cat "$dir/signoff.status" 2>/dev/null || echo none)
    line=$(tail -n 1 "$log" 2>/dev/null)
    if [ "$status" = 0 ] && [[ "$line" =~ ^SIGNOFF\ (PASS|OPEN)(\ |$) ]]; then
      result=done
    else
      result=FAIL
      signoff_failed=1
    fi
    printf '%-18s %-8s %s (exit %s)\n' "$check" "$result" "${line:-no verdict}" "$status"
    continue
  fi

  result=$(cat "$dir/$check.result" 2>/dev/null || echo "NOT RUN")
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-18s %-8s %s\n' "$check" "$result" "${line:-no verdict line}"
done

echo "Own checks: $passed passed, $failed failed"
if [ "$signoff_failed" -ne 0 ]; then
  echo "Sign-off did not end in PASS or OPEN"
fi
[ "$failed" -eq 0 ] && [ "$signoff_failed" -eq 0 ]
