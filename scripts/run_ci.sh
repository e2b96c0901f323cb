#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_ci.sh
# Runs every CI step and counts the results
# ----------------------------------------------------------------------------
# Steps run in the order given. A step written bg:NAME starts in the
# background and runs beside the steps after it; it is joined, and its result
# counted, at the end. Such a step must share no target with the steps that
# run beside it.
set -u

passed=0
failed=0
failures=""
background=""
mkdir -p build/ci

# Prints a step's log tail and counts its result
report() {
  local step=$1 status=$2 seconds=$3 result
  if [ "$status" -eq 0 ]; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $step"
  fi
  tail -n 15 "build/ci/$step.log"
  echo "--- $step: $result in $seconds s"
}

# Runs one step to completion and leaves its status and time beside its log
run_step() {
  local step=$1 start status
  start=$(date +%s)
  make --no-print-directory "$step" > "build/ci/$step.log" 2>&1
  status=$?
  echo "$status $(( $(date +%s) - start ))" > "build/ci/$step.result"
}

for entry in "$@"; do
  case "$entry" in
    bg:*)
      step=${entry#bg:}
      rm -f "build/ci/$step.result"
      echo "=== $step (in the background)"
      run_step "$step" &
      background="$background $step:$!"
      ;;
    *)
      step=$entry
      echo "=== $step"
      run_step "$step"
      read -r status seconds < "build/ci/$step.result"
      report "$step" "$status" "$seconds"
      ;;
  esac
done

for job in $background; do
  step=${job%%:*}
  wait "${job##*:}"
  echo "=== $step (joined)"
  if [ -s "build/ci/$step.result" ]; then
    read -r status seconds < "build/ci/$step.result"
  else
    echo "run_ci.sh: $step left no result"
    status=1
    seconds=0
  fi
  report "$step" "$status" "$seconds"
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
