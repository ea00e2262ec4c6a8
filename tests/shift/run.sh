#!/usr/bin/env bash
# Shift timing check tests
# usage: tests/shift/run.sh   (needs the reduced block's routed clutha variant from flow/run_block.sh)
set -u
cd "$(dirname "$0")/../.."

block=packet_buffer_reduced
results=build/$block/results/ihp-sg13g2/$block
good=$results/clutha/6_final.odb
variant=clutha_no_hold
bad=$results/$variant/6_final.odb
work=build/$block/shift_tests
passed=0
failed=0
failures=()
started=$SECONDS

# Run one case and compare its exit status and output with the expected ones
check() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  local start=$SECONDS
  "$@" >"$log" 2>&1
  local status=$?
  local verdict=
  case $want in
    pass) [ $status -eq 0 ] || verdict="exit $status, expected 0" ;;
    fail) [ $status -eq 1 ] || verdict="exit $status, expected 1" ;;
    error) [ $status -eq 2 ] || verdict="exit $status, expected 2" ;;
  esac
  if [ -z "$verdict" ] && ! grep -qF -- "$pattern" "$log"; then
    verdict="no line holding '$pattern'"
  fi
  if [ -z "$verdict" ]; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: $verdict (see $log)"
    tail -5 "$log" | sed 's/^/    /'
  fi
}

rm -rf "$work"
mkdir -p "$work" "$results/$variant"
if ! [ -f "$good" ]; then
  echo "FAIL prepare: no routed database at $good"
  echo "0 passed, 1 failed"
  exit 1
fi

# Take the first engine hold cell off its chain link and delay the capture clock behind it
echo "=== a copy of the routed block with a hold fault"
bash tests/shift/hold_fault.sh "$work/hold_fault" | tee "$work/hold_fault.log"
load=$(sed -n 's/^hold_fault: load //p' "$work/hold_fault.log")
fault=$(sed -n 's/^hold_fault: database //p' "$work/hold_fault.log")
if [ -z "$load" ] || ! [ -f "$fault" ]; then
  echo "FAIL prepare: no copy with a hold fault (see $work/hold_fault)"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -f "$bad"
cp "$fault" "$bad"

# Time it the way CI times the clutha variant, where the link must miss hold at the fast corner
echo "=== sign-off timing of the copy"
check no_hold_cell fail "miss: slack hold/shift/fast" bash flow/shift_timing.sh $block $variant
if grep -F "miss: slack hold/shift/fast" "$work/no_hold_cell.log" | grep -qF " to $load;"; then
  passed=$((passed + 1))
  echo "PASS no_hold_cell_path: the fast hold miss ends at $load"
else
  failed=$((failed + 1))
  failures+=(no_hold_cell_path)
  echo "FAIL no_hold_cell_path: the fast hold miss does not end at $load (see $work/no_hold_cell.log)"
fi

# Judge faulty copies of the report
echo "=== faulty reports"
report_dir=build/$block/shift_timing/$variant
verdict=(python3 flow/shift_verdict.py --odb "$bad" --odb-name "$bad")
for action in drop_fast_hold garble shift_clean_func_fails open_parasitics; do
  python3 tests/shift/edit_report.py "$report_dir" "$work/$action" $action >"$work/$action.edit.log" 2>&1 \
    || echo "edit $action failed (see $work/$action.edit.log)"
done
check report_missing error "sign-off wrote no report" \
  "${verdict[@]}" --report "$work/none/report.json" --signoff-status 1
check signoff_crashed error "sign-off exited 2" \
  "${verdict[@]}" --report "$report_dir/report.json" --signoff-status 2
check report_stale error "the report was not made from" \
  python3 flow/shift_verdict.py --odb "$good" --odb-name "$bad" --report "$report_dir/report.json" --signoff-status 1
check report_no_fast_hold error "the slack check has no hold/shift/fast" \
  "${verdict[@]}" --report "$work/drop_fast_hold/report.json" --signoff-status 1
check report_garbled error "cannot parse slack item hold/shift/fast" \
  "${verdict[@]}" --report "$work/garble/report.json" --signoff-status 1
check report_func_only pass "not judged here: slack fail hold/func/fast" \
  "${verdict[@]}" --report "$work/shift_clean_func_fails/report.json" --signoff-status 1
check report_open_parasitics fail "miss: parasitics slow_1p08V_125C" \
  "${verdict[@]}" --report "$work/open_parasitics/report.json" --signoff-status 1

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "shift timing tests took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
