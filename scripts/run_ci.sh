#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_ci.sh
# Runs every CI step and counts the results
# ----------------------------------------------------------------------------
set -u

steps="$*"
passed=0
failed=0
failures=""
mkdir -p build/ci

for step in $steps; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $step"
  fi
  tail -n 15 "build/ci/$step.log"
  echo "--- $step: $result in $(( $(date +%s) - start )) s"
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
