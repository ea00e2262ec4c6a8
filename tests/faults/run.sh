#!/usr/bin/env bash
# Planted fault runner
# usage: tests/faults/run.sh [ID...]   (needs the reduced block's placed and routed databases from make ci-block)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
faults=$root/build/faults
draw=$root/tests/faults/draw.py
block=packet_buffer_reduced
block_config=tests/cases/packet_buffer/flow/packet_buffer_reduced.mk
placed=${FAULT_PLACED:-$root/build/$block/results/ihp-sg13g2/$block/base}
routed=${FAULT_ROUTED:-$root/build/$block/results/ihp-sg13g2/$block}
work=$faults/work
mkdir -p "$faults"
started=$SECONDS

say() { echo "faults: $*"; }

give_up() {
  say "$1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in git tar rsync cmake ctest python3 make openroad; do
  command -v $tool >/dev/null || give_up "missing tool $tool"
done
[ -d "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"

# Read the table
listing=$(python3 "$draw" --rows) || give_up "cannot read the table"
selected=("$@")
engine_rows=()
block_rows=()
tcl_rows=()
sdc_rows=()
skipped=()
while IFS=$'\t' read -r id file check status; do
  [ -n "$id" ] || continue
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $id "* ]]; then
    continue
  fi
  case $status in
    active) ;;
    *) skipped+=("$id ($status)"); continue ;;
  esac
  case $check in
    engine-ctest) engine_rows+=("$id") ;;
    block-stitch) block_rows+=("$id") ;;
    tcl-suite) tcl_rows+=("$id") ;;
    shift-timing) sdc_rows+=("$id") ;;
    *) give_up "$id names an unknown check $check" ;;
  esac
done <<<"$listing"
for id in "${selected[@]}"; do
  grep -q "^$id"$'\t' <<<"$listing" || give_up "no row $id in the table"
done

# A full run needs at least three live faults, one of them outside the engine
if [ ${#selected[@]} -eq 0 ]; then
  [ $((${#engine_rows[@]} + ${#block_rows[@]} + ${#tcl_rows[@]} + ${#sdc_rows[@]})) -ge 3 ] \
    || give_up "fewer than three active rows in the table"
  [ $((${#block_rows[@]} + ${#sdc_rows[@]})) -ge 1 ] || give_up "no active row in the setup or constraints"
fi
if [ ${#sdc_rows[@]} -gt 0 ]; then
  command -v signoff >/dev/null || give_up "missing tool signoff"
fi
say "${#engine_rows[@]} engine rows, ${#block_rows[@]} block rows, ${#tcl_rows[@]} Tcl rows," \
  "${#sdc_rows[@]} SDC rows, ${#skipped[@]} not run"
for entry in "${skipped[@]}"; do
  say "not run: $entry"
done

# Copy the committed project, with this folder as it stands in the checkout
make_copy() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy"
  git -C "$root" archive HEAD | tar -x -C "$copy" || return 1
  rm -rf "$copy/tests/faults"
  cp -a "$root/tests/faults" "$copy/tests/faults"
}

# Record one row's outcome for the summary
record() {
  local id=$1 outcome=$2
  shift 2
  echo "$outcome $*" >"$faults/$id/result"
  say "$id $outcome $*"
}

# Plant a row's fault in a fresh copy; status 3 means that its line is gone
plant() {
  local id=$1 copy=$faults/$1/copy
  mkdir -p "$faults/$id"
  rm -f "$faults/$id/result"
  make_copy "$copy" || return 2
  python3 "$draw" --apply "$id" "$copy" >"$faults/$id/plant.log" 2>&1
  local status=$?
  cat "$faults/$id/plant.log"
  return $status
}

# Bring the shared work tree to a copy's content, so that only the files that differ are compiled again.
# Without -t, rsync gives every file that it rewrites a new time, which make then sees.
sync_work() {
  mkdir -p "$work/src"
  rsync -rlpc --delete "$1/" "$work/src/" >>"$2" 2>&1
}

build_engine() {
  if [ ! -f "$work/build/CMakeCache.txt" ]; then
    cmake -S "$work/src/engine" -B "$work/build" -DCMAKE_BUILD_TYPE=Release >>"$1" 2>&1 || return 1
  fi
  timeout 900 cmake --build "$work/build" -j 3 >>"$1" 2>&1
}

run_ctest() {
  timeout 600 ctest --test-dir "$work/build" -j 3 --timeout 120 --no-tests=error --output-on-failure >>"$1" 2>&1
}

# Stitch the kept placed database with a copy's flow and setup, trace it in a fresh process and judge it.
# Status 0 means that every step passed, 1 that a step failed, 2 that the check could not start.
block_check() {
  local copy=$1 work_home=$2 log=$3 engine=$4
  local results=$work_home/results/ihp-sg13g2/$block/clutha
  local file
  for file in "$block_config" flow/stitch_clutha.tcl tcl/clutha.tcl tests/faults/trace_block.tcl scripts/judge/judge.py; do
    if [ ! -f "$copy/$file" ]; then
      echo "the copy has no $file, so the flow's stitch step cannot run" >>"$log"
      return 2
    fi
  done
  for file in 3_place.odb 3_place.sdc; do
    if [ ! -f "$placed/$file" ]; then
      echo "missing $placed/$file (run flow/run_block.sh $block clutha first)" >>"$log"
      return 2
    fi
  done
  rm -rf "$work_home"
  mkdir -p "$results"
  cp "$placed/3_place.odb" "$results/3_7_branch.odb"
  cp "$placed/3_place.sdc" "$results/3_7_branch.sdc"
  orfs() {
    (cd "$work_home" && FLOW_ROOT=$copy CLUTHA_BIN=$engine NUM_CORES=1 FLOW_VARIANT_NAME=clutha \
      timeout 600 make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$copy/$block_config" \
      WORK_HOME="$work_home" FLOW_VARIANT=clutha "$@") >>"$log" 2>&1
  }

  # Take the setup and Liberty from the copy's own flow variables
  orfs vars || return 2
  local variables
  variables=$(FLOW_HOME=$FLOW_HOME bash -c 'source "$1" >/dev/null 2>&1
    printf "%s\n" "$CLUTHA_SETUP" "$LIB_FILES"' _ \
    "$work_home/objects/ihp-sg13g2/$block/clutha/vars.sh") || return 2
  local setup libs
  { read -r setup; read -r libs; } <<<"$variables"
  [ -n "$setup" ] && [ -n "$libs" ] || { echo "no CLUTHA_SETUP or LIB_FILES in the flow variables" >>"$log"; return 2; }

  # Stitch, as the flow's stitch step does
  echo "=== stitch" >>"$log"
  orfs run RUN_SCRIPT="$copy/flow/stitch_clutha.tcl" RUN_LOG_NAME_STEM=3_8_stitch
  [ -f "$results/3_8_stitch.odb" ] && [ -f "$results/3_8_stitch.scandef" ] || return 1

  # Trace in a fresh process
  echo "=== trace" >>"$log"
  orfs run RUN_SCRIPT="$copy/tests/faults/trace_block.tcl" RUN_LOG_NAME_STEM=3_9_trace
  [ -f "$results/3_8_stitch.v" ] && [ -f "$results/3_8_stitch.dont_touch" ] || return 1

  # Judge the netlist on its own, with the dont-touch instances of its database
  echo "=== judge" >>"$log"
  local arguments=(--netlist "$results/3_8_stitch.v" --setup "$setup" --scandef "$results/3_8_stitch.scandef"
    --dont-touch-list "$results/3_8_stitch.dont_touch")
  local lib
  for lib in $libs; do
    arguments+=(--liberty "$lib")
  done
  timeout 600 python3 "$copy/scripts/judge/judge.py" "${arguments[@]}" >>"$log" 2>&1 || return 1
}

# Compare a row's stitch outputs with the unmutated ones
same_stitch() {
  local results=ihp-sg13g2/$block/clutha
  cmp -s "$faults/pristine/block/results/$results/3_8_stitch.scandef" "$faults/$1/block/results/$results/3_8_stitch.scandef" &&
    cmp -s "$faults/pristine/block/results/$results/clutha_stitch/changes.txt" \
      "$faults/$1/block/results/$results/clutha_stitch/changes.txt"
}

# Run the Tcl-layer suite in a copy, with the engine built from the same commit
tcl_check() {
  local copy=$1 log=$2
  if [ ! -f "$copy/tests/tcl/run_all.sh" ]; then
    echo "the copy has no tests/tcl/run_all.sh" >>"$log"
    return 2
  fi
  (cd "$copy" && CLUTHA_BIN=$faults/pristine/engine/clutha timeout 600 bash tests/tcl/run_all.sh) >>"$log" 2>&1
  [ $? = 0 ] || return 1
}

# Time CI's routed clutha variant in shift mode with a copy's constraints, sign-off configuration and verdict.
# Status 0 means a pass, 1 a miss or a report that cannot be judged, 2 that the check could not start,
# and 3 that the timer could not read the constraints, which is a constraint file's build failure.
shift_check() {
  local copy=$1 log=$2
  local results=build/$block/results/ihp-sg13g2/$block
  local file
  for file in flow/shift_timing.sh flow/shift_verdict.py; do
    if [ ! -f "$copy/$file" ]; then
      echo "the copy has no $file" >>"$log"
      return 2
    fi
  done

  # Link the routed block into the copy where its sign-off configuration looks for it
  for file in base/1_2_yosys.v clutha/6_final.odb clutha/6_final.gds; do
    if [ ! -f "$routed/$file" ]; then
      echo "missing $routed/$file (run make ci-block first)" >>"$log"
      return 2
    fi
    mkdir -p "$copy/$results/$(dirname "$file")"
    ln -sfn "$routed/$file" "$copy/$results/$file"
  done
  (cd "$copy" && NUM_CORES=$signoff_jobs timeout 600 bash flow/shift_timing.sh $block clutha) >>"$log" 2>&1
  local status=$?
  local unread
  unread=$(grep -oE 'Error: [^ ]+\.sdc:[0-9]+: .*' "$copy/build/$block/shift_timing/clutha.log" 2>/dev/null | head -1)
  if [ -n "$unread" ]; then
    echo "shift_timing: the constraints do not load: ${unread%%; see *}" >>"$log"
    return 3
  fi
  case $status in
    0) return 0 ;;
    1|2) return 1 ;;
    *) return 2 ;;
  esac
}

# Plant each row of a lane in its own copy and require the lane's check to fail there
run_lane() {
  local name=$1 check=$2
  shift 2
  local id status log lane_start
  for id in "$@"; do
    lane_start=$SECONDS
    plant "$id"
    status=$?
    if [ $status = 3 ]; then
      record "$id" "LINE-GONE" "mark the row 'removed: line gone' and draw another"
      continue
    elif [ $status != 0 ]; then
      record "$id" "NOT-JUDGED" "cannot plant the fault"
      continue
    fi
    log=$faults/$id/check.log
    : >"$log"
    $check "$faults/$id/copy" "$log"
    case $? in
      0) record "$id" "ESCAPED" "the $name check passed with the fault in place, log $log" ;;
      1) record "$id" "CAUGHT" "in $((SECONDS - lane_start)) s: $(caught_by "$name" "$log")" ;;
      3) record "$id" "DOES-NOT-BUILD" "$(tail -1 "$log" | cut -c15-); mark the row 'removed: does not build'" \
           "and draw another" ;;
      *) record "$id" "NOT-JUDGED" "the $name check could not start, log $log" ;;
    esac
  done
}

# Name what failed, from a check's log
caught_by() {
  local name=$1 log=$2
  case $name in
    tcl) grep -E '^failed: ' "$log" | tail -1 ;;
    shift) grep -E '^(shift_timing: miss: |shift_timing: cannot judge: )' "$log" | head -1 | cut -c15- ;;
  esac
}

# Give each check of the unmutated copy its own log, and run the lane only if that check passes
pristine_lane() {
  local name=$1 check=$2
  shift 2
  [ $# -gt 0 ] || return 0
  local log=$faults/pristine/$name.log id
  : >"$log"
  say "$name: check of the unmutated copy (log $log)"
  local lane_start=$SECONDS
  $check "$faults/pristine/copy" "$log"
  local status=$?
  if [ $status != 0 ]; then
    say "$name: the unmutated copy fails the check (status $status, see $log), its last lines:"
    tail -n 3 "$log" | sed 's/^/    /'
    for id in "$@"; do
      mkdir -p "$faults/$id"
      record "$id" "NOT-JUDGED" "the check fails without a fault, see $log"
    done
    return
  fi
  say "$name: unmutated copy passes in $((SECONDS - lane_start)) s"
  run_lane "$name" "$check" "$@"
}

# Unmutated copy first: every check must pass on it, or no catch can count
say "copying HEAD into build/faults/pristine"
make_copy "$faults/pristine/copy" || give_up "cannot copy the project"
pristine_log=$faults/pristine/engine.log
: >"$pristine_log"
say "building the unmutated engine (log $pristine_log)"
engine_ready=0
if sync_work "$faults/pristine/copy" "$pristine_log" && build_engine "$pristine_log" && run_ctest "$pristine_log"; then
  engine_ready=1
  mkdir -p "$faults/pristine/engine"
  cp "$work/build/clutha" "$faults/pristine/engine/clutha"
  say "unmutated engine builds and passes ctest"
else
  say "unmutated engine fails to build or fails ctest, so no engine catch can count (see $pristine_log)"
fi

# Block rows run beside the engine rows, with the unmutated engine
block_lane() {
  local log=$faults/pristine/block.log
  : >"$log"
  if [ $engine_ready = 0 ]; then
    for id in "${block_rows[@]}"; do
      mkdir -p "$faults/$id"
      record "$id" "NOT-JUDGED" "the unmutated engine is not available"
    done
    return
  fi
  say "block: stitch, trace and judge of the unmutated copy (log $log)"
  local lane_start=$SECONDS
  block_check "$faults/pristine/copy" "$faults/pristine/block" "$log" "$faults/pristine/engine/clutha"
  local status=$?
  if [ $status != 0 ]; then
    say "block: the unmutated copy fails the check (status $status, see $log), its last lines:"
    tail -n 3 "$log" | sed 's/^/    /'
    for id in "${block_rows[@]}"; do
      mkdir -p "$faults/$id"
      record "$id" "NOT-JUDGED" "the check fails without a fault, see $log"
    done
    return
  fi
  say "block: unmutated copy passes in $((SECONDS - lane_start)) s"
  for id in "${block_rows[@]}"; do
    lane_start=$SECONDS
    plant "$id"
    status=$?
    if [ $status = 3 ]; then
      record "$id" "LINE-GONE" "mark the row 'removed: line gone' and draw another"
      continue
    elif [ $status != 0 ]; then
      record "$id" "NOT-JUDGED" "cannot plant the fault"
      continue
    fi
    log=$faults/$id/check.log
    : >"$log"
    block_check "$faults/$id/copy" "$faults/$id/block" "$log" "$faults/pristine/engine/clutha"
    status=$?
    case $status in
      0)
        if same_stitch "$id"; then
          record "$id" "ESCAPED" "check passed, stitch outputs identical to the unmutated copy's, log $log"
        else
          record "$id" "ESCAPED" "check passed, stitch outputs differ from the unmutated copy's, log $log"
        fi ;;
      1) record "$id" "CAUGHT" "in $((SECONDS - lane_start)) s: $(grep -E '^=== ' "$log" | tail -1 | cut -c5-) failed" ;;
      *) record "$id" "NOT-JUDGED" "the check could not start, log $log" ;;
    esac
  done
}

block_pid=
if [ ${#block_rows[@]} -gt 0 ]; then
  block_lane &
  block_pid=$!
fi

# Engine rows, one after another in the shared build
for id in "${engine_rows[@]}"; do
  row_start=$SECONDS
  if [ $engine_ready = 0 ]; then
    mkdir -p "$faults/$id"
    record "$id" "NOT-JUDGED" "the unmutated engine fails its own check"
    continue
  fi
  plant "$id"
  status=$?
  if [ $status = 3 ]; then
    record "$id" "LINE-GONE" "mark the row 'removed: line gone' and draw another"
    continue
  elif [ $status != 0 ]; then
    record "$id" "NOT-JUDGED" "cannot plant the fault"
    continue
  fi
  log=$faults/$id/check.log
  : >"$log"
  if ! sync_work "$faults/$id/copy" "$log"; then
    record "$id" "NOT-JUDGED" "cannot sync the copy into $work"
    continue
  fi
  if ! build_engine "$log"; then
    record "$id" "DOES-NOT-BUILD" "mark the row 'removed: does not build' and draw another, log $log"
    continue
  fi
  if run_ctest "$log"; then
    record "$id" "ESCAPED" "ctest passed with the fault in place, log $log"
  else
    record "$id" "CAUGHT" "in $((SECONDS - row_start)) s by $(grep -cE 'Test +#[0-9]+: .*(Failed|Timeout|Exception)' "$log") failing tests"
  fi
done

if [ -n "$block_pid" ]; then
  wait "$block_pid"
fi

# SDC rows beside the Tcl rows, once the engine and block rows are done, so that the lanes stay within four jobs
signoff_jobs=3
shift_pid=
if [ ${#sdc_rows[@]} -gt 0 ]; then
  pristine_lane shift shift_check "${sdc_rows[@]}" &
  shift_pid=$!
fi
if [ $engine_ready = 1 ]; then
  pristine_lane tcl tcl_check "${tcl_rows[@]}"
else
  for id in "${tcl_rows[@]}"; do
    mkdir -p "$faults/$id"
    record "$id" "NOT-JUDGED" "the unmutated engine is not available"
  done
fi
if [ -n "$shift_pid" ]; then
  wait "$shift_pid"
fi

# Summary
passed=0
failed=0
say "summary after $((SECONDS - started)) s"
for id in "${engine_rows[@]}" "${block_rows[@]}" "${tcl_rows[@]}" "${sdc_rows[@]}"; do
  result=$(cat "$faults/$id/result" 2>/dev/null || echo "NOT-JUDGED no result")
  case $result in
    CAUGHT*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  echo "  $id $result"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
