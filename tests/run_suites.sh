#!/usr/bin/env bash
# Test suite runner
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_suite() {
  local name=$1
  shift
  echo "=== suite $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== suite $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== suite $name FAILED in $((SECONDS - start)) s"
  fi
}

# build the engine once
if [ "${1:-}" != --one ] && ! make --no-print-directory engine; then
  echo "engine build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Start a suite in the background with its output held in a log until it is collected
declare -A background
start_background() {
  local name=$1
  mkdir -p build/suites
  echo "=== suite $name started in the background, log build/suites/$name.log"
  bash tests/run_suites.sh --one "$name" >"build/suites/$name.log" 2>&1 &
  background[$name]=$!
}

# Collect every background suite, printing its log
collect_background() {
  local name
  for name in "${!background[@]}"; do
    if wait "${background[$name]}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
    cat "build/suites/$name.log"
  done
  background=()
}

# Run one suite alone, for a background job
if [ "${1:-}" = --one ]; then
  set -- "$2"
  one=1
fi

for suite in "$@"; do
  case $suite in
    *\&) start_background "${suite%&}"; continue ;;
    wait) collect_background; continue ;;
  esac
  case $suite in
    engine) run_suite engine ctest --test-dir build/engine --output-on-failure ;;
    tcl)    run_suite tcl bash tests/tcl/run_all.sh ;;
    checks) run_suite checks bash tests/checks/run_all.sh ;;
    smoke)  run_suite smoke bash tests/cases/packet_buffer/tb/run_smoke.sh ;;
    smoke2) run_suite smoke2 bash tests/cases/packet_buffer_r2/tb/run_smoke.sh ;;
    parser) run_suite parser bash tests/cases/header_parser/tb/run_smoke.sh ;;
    block)  run_suite block make --no-print-directory ci-block ;;
    shift)  run_suite shift bash tests/shift/run.sh ;;
    hold)   run_suite hold bash tests/shift/hold_repair.sh ;;
    faults) run_suite faults bash tests/faults/run.sh ;;
    dont_touch) run_suite dont_touch bash tests/dont_touch/run.sh ;;
    *) echo "unknown suite $suite"; failed=$((failed + 1)); failures+=("$suite") ;;
  esac
done

collect_background
[ -n "${one:-}" ] && exit "$failed"
[ ${#failures[@]} -gt 0 ] && echo "failed suites: ${failures[*]}"
echo "suites: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
