#!/usr/bin/env bash
# Shift hold repair tests
# usage: tests/shift/hold_repair.sh   (needs the reduced block's clutha variant from flow/run_block.sh)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

block=packet_buffer_reduced
config=$(ls tests/cases/*/flow/$block.mk | head -1)
build=$root/build/$block
results=$build/results/ihp-sg13g2/$block
logs=$build/logs/ihp-sg13g2/$block
routed=$results/clutha/5_route.odb
scandef=$results/clutha/4_cts.scandef
work=$build/hold_repair_tests
export FLOW_ROOT=$root
export CLUTHA_BIN=${CLUTHA_BIN:-$root/build/engine/clutha}
export NUM_CORES=${NUM_CORES:-$(nproc)}
passed=0
failed=0
failures=()
started=$SECONDS

say() { echo "hold_repair: $*"; }

pass() {
  passed=$((passed + 1))
  echo "PASS $1"
}

fail() {
  failed=$((failed + 1))
  failures+=("$1")
  echo "FAIL $1: $2"
}

give_up() {
  echo "FAIL prepare: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# Run the repair step on VARIANT's 5_route.odb with SCANDEF, as the flow runs it, with SETUP in place of the block's
# setup when given
run_step() {
  local variant=$1 chains=$2 setup=${3:-}
  local start=$SECONDS
  local extra=()
  [ -n "$setup" ] && extra=(CLUTHA_SETUP="$setup")
  (cd "$build" && SHIFT_HOLD_SCANDEF=$chains make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/$config" WORK_HOME="$build" FLOW_VARIANT="$variant" "${extra[@]}" \
    run RUN_SCRIPT="$root/flow/shift_hold.tcl" RUN_LOG_NAME_STEM=5_4_shift_hold) >"$work/$variant.log" 2>&1
  grep '^shift_hold:' "$work/$variant.log" | sed 's/^/    /'
  say "$variant took $((SECONDS - start)) s"
}

# Start a variant folder from a database
new_variant() {
  local variant=$1 odb=$2
  rm -rf "${results:?}/$variant" "${logs:?}/$variant"
  mkdir -p "$results/$variant"
  cp "$odb" "$results/$variant/5_route.odb"
  cp "$results/clutha/5_route.sdc" "$results/$variant/5_route.sdc"
}

for file in "$routed" "$scandef" "$results/clutha/5_4_shift_hold.odb" "$logs/clutha/shift_hold.run.log"; do
  [ -f "$file" ] || give_up "missing $file (run flow/run_block.sh $block clutha first)"
done
rm -rf "$work"
mkdir -p "$work"

# The flow's own run of the step on the routed block must change nothing
say "=== the flow's run on the routed clutha variant"
grep '^shift_hold:' "$logs/clutha/shift_hold.run.log" | sed 's/^/    /'
if cmp -s "$routed" "$results/clutha/5_4_shift_hold.odb" \
    && grep -q '^shift_hold: no chain link needs a cell' "$logs/clutha/shift_hold.run.log"; then
  pass "routed_unchanged: 5_4_shift_hold.odb is 5_route.odb byte for byte"
else
  fail routed_unchanged "the step changed the routed database or did not say that nothing was needed"
fi

# Take the first engine hold cell off its link in a copy of the routed database and delay the capture clock behind it
say "=== a copy of the routed block with a hold fault"
bash tests/shift/hold_fault.sh "$work/hold_fault" | tee "$work/hold_fault.log" | sed 's/^/    /'
load=$(sed -n 's/^hold_fault: load //p' "$work/hold_fault.log")
fault=$(sed -n 's/^hold_fault: database //p' "$work/hold_fault.log")
[ -n "$load" ] && [ -f "$fault" ] || give_up "no copy with a hold fault (see $work/hold_fault)"
cp "$fault" "$work/no_hold.odb"
receiver=${load%/*}

# Repair the copy, which must close hold at every corner and trace. The faulty link can start at a scan-in port, so
# the copy runs with a setup that leaves port links until after routing, as the full-size blocks' setups do, and the
# step must still close it
say "=== repairing the copy"
after_route=$work/after_route.setup
cat tests/cases/packet_buffer/flow/clutha_reduced.setup >"$after_route"
echo "port_links after_route" >>"$after_route"
variant=clutha_hold_repair
new_variant $variant "$work/no_hold.odb"
run_step $variant "$scandef" "$after_route"
log=$work/$variant.log
repaired=$results/$variant/5_4_shift_hold.odb
if grep -qE "^shift_hold: start +[0-9]+ links timed, [1-9][0-9]* below" "$log" \
    && grep -q "^shift_hold: round 1: [1-9][0-9]* cells added" "$log"; then
  pass "repair_inserts: the copy starts below the margin and gets cells"
else
  fail repair_inserts "no link below the margin at the start, or no cell added (see $log)"
fi
if [ -f "$repaired" ] && grep -qE "^shift_hold: round [0-9]+ +[0-9]+ links timed, 0 below" "$log" \
    && grep -q "^shift_hold: every chain of 5_4_shift_hold.odb traces" "$log"; then
  pass "repair_closes: no link is left below the margin and every chain traces"
else
  fail repair_closes "links are left below the margin, or the chains do not trace (see $log)"
fi

# Check that the new string drives the receiver and that no old cell moved
cat >"$work/placement.tcl" <<'TCL'
read_db $::env(PLACEMENT_ODB)
set block [ord::get_db_block]
set channel [open $::env(PLACEMENT_OUT).cells w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
close $channel
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] ne $::env(PLACEMENT_RECEIVER)} continue
  foreach other [[[$inst findITerm $::env(PLACEMENT_PIN)] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      puts "placement: driver [[$other getInst] getName] [[[$other getInst] getMaster] getName]"
    }
  }
}
TCL
PLACEMENT_ODB=$work/no_hold.odb PLACEMENT_OUT=$work/before PLACEMENT_RECEIVER=$receiver PLACEMENT_PIN=${load##*/} \
  openroad -exit -no_init -no_splash "$work/placement.tcl" >"$work/before.log" 2>&1
PLACEMENT_ODB=$repaired PLACEMENT_OUT=$work/after PLACEMENT_RECEIVER=$receiver PLACEMENT_PIN=${load##*/} \
  openroad -exit -no_init -no_splash "$work/placement.tcl" >"$work/after.log" 2>&1
driver=$(sed -n 's/^placement: driver //p' "$work/after.log")
moved=$(comm -23 <(sort "$work/before.cells") <(sort "$work/after.cells") | wc -l)
new=$(comm -13 <(sort "$work/before.cells") <(sort "$work/after.cells") | wc -l)
say "the receiver $load is driven by $driver; $new cells new, $moved old cells moved or changed"
if [[ "$driver" == clutha_hold_* ]] && [ -s "$work/before.cells" ] && [ "$moved" -eq 0 ] && [ "$new" -ge 1 ]; then
  pass "repair_local: a new string drives $load and no other cell moved"
else
  fail repair_local "driver '$driver', $moved old cells moved (see $work/before.cells and $work/after.cells)"
fi

# Compare every net's wire before and after the repair. A net whose pins did not change may move only as a
# neighbour, within 2 um of a new cell or a repaired net's new wire, and the step must name each one that moved.
say "=== wires of every net before and after the repair"
for side in before after; do
  odb=$work/no_hold.odb
  [ $side = after ] && odb=$repaired
  NET_WIRES_ODB=$odb NET_WIRES_OUT=$work/$side.nets openroad -exit -no_init -no_splash tests/shift/net_wires.tcl \
    >"$work/$side.nets.log" 2>&1
  grep '^net_wires:' "$work/$side.nets.log" | sed 's/^/    /'
done
python3 tests/shift/changed_nets.py "$work/before.nets" "$work/after.nets" >"$work/changed_nets" 2>&1
sed 's/^/    /' "$work/changed_nets"
summary=$(grep '^changed_nets: ' "$work/changed_nets")
outside=$(echo "$summary" | sed -n 's/.* \([0-9][0-9]*\) outside$/\1/p')
neighbours=$(echo "$summary" | sed -n 's/.* \([0-9][0-9]*\) neighbours within .*/\1/p')
stated=$(grep -c "^shift_hold: round [0-9]*:   rerouted " "$log")
if [ -n "$outside" ] && [ "$outside" -eq 0 ]; then
  pass "repair_keeps_others: no net outside the repaired links and their neighbours changed its wires"
else
  fail repair_keeps_others "${outside:-an unknown number of} nets outside the repair changed their wires (see $work/changed_nets)"
fi
if [ -n "$neighbours" ] && grep -q "^shift_hold: .* cells added in [0-9]* rounds, $((neighbours + outside)) nets outside the repair rerouted" "$log" \
    && [ "$stated" -eq $((neighbours + outside)) ]; then
  pass "repair_names_reroutes: the step names the $stated nets outside the repair that it rerouted"
else
  fail repair_names_reroutes "the step names $stated rerouted nets, the databases show $((${neighbours:-0} + ${outside:-0})) (see $log)"
fi
rounds=$(grep -c "^shift_hold: round [0-9]*: [0-9]* cells added" "$log")
clean=$(grep -c "^shift_hold: round [0-9]*: 0 routing, 0 antenna and 0 check_drc violations after the round" "$log")
if [ "$rounds" -ge 1 ] && [ "$clean" -eq "$rounds" ]; then
  pass "repair_drc: each of the $rounds rounds ends with no routing, antenna or check_drc violation"
else
  fail repair_drc "a round left routing, antenna or check_drc violations, or was not checked (see $log)"
fi

# Sign off the repaired copy's shift timing in a fresh process, which must show no violation at any corner
say "=== sign-off shift timing of the repaired copy"
cp "$repaired" "$results/$variant/6_final.odb"
if bash flow/shift_timing.sh $block $variant >"$work/signoff.log" 2>&1; then
  pass "repair_signoff: sign-off's shift mode passes at every corner"
else
  fail repair_signoff "sign-off's shift mode fails (see $work/signoff.log)"
fi
grep -E '^(  hold |shift_timing: miss|shift_timing: cannot)' "$work/signoff.log" | sed 's/^/    /'

# Allow no round on the faulty copy, which must leave the link unchanged with its reason. Its verdict must follow the
# least slack that the step printed for the link at the start
say "=== no round allowed"
variant=clutha_hold_no_round
new_variant $variant "$work/no_hold.odb"
SHIFT_HOLD_ROUNDS=0 run_step $variant "$scandef"
log=$work/$variant.log
start_slack=$(sed 's/\\//g' "$log" | grep -E '^shift_hold: start +[a-z]+ +worst link hold' | grep -F "(into $receiver ${load##*/})" \
  | sed -n 's/.* worst link hold *\(-\{0,1\}[0-9][0-9.]*\) ns .*/\1/p' | sort -g | head -1)
verdict="meets sign-off"
[ -n "$start_slack" ] && awk -v slack="$start_slack" 'BEGIN {exit !(slack < 0)}' && verdict="fails sign-off"
say "the step printed ${start_slack:-no} ns at the start for $load, so the link ${verdict%% *} sign-off"
if [ -n "$start_slack" ] && cmp -s "$work/no_hold.odb" "$results/$variant/5_4_shift_hold.odb" \
    && sed 's/\\//g' "$log" | grep -F "$receiver ${load##*/} " | grep -q "$verdict *still below the margin after 0 rounds"; then
  pass "left_with_reason: the link is left unchanged, $verdict at $start_slack ns, with its reason"
else
  fail left_with_reason "the database changed, the step printed no start slack for the link, or the link has no reason\
 with the verdict '$verdict' (see $log)"
fi

# Swap the first two elements of a chain in the SCANDEF, which the step's trace must refuse
say "=== a SCANDEF that the chains do not match"
first=$(grep -n '^ *( [^ ]* ( IN ' "$scandef" | head -1 | cut -d: -f1)
sed -n "$((first + 1))p" "$scandef" | grep -q '^ *( [^ ]* ( IN ' || give_up "the first ORDERED group of $scandef has one element"
awk -v at="$first" 'NR == at {held = $0; next} NR == at + 1 {print; print held; next} {print}' "$scandef" \
  >"$work/swapped.scandef"
variant=clutha_hold_trace
new_variant $variant "$routed"
run_step $variant "$work/swapped.scandef"
log=$work/$variant.log
if ! [ -f "$results/$variant/5_4_shift_hold.odb" ] && grep -q "do not trace" "$log" \
    && grep -q "differs from the SCANDEF" "$results/$variant/shift_hold/trace_before.log"; then
  pass "trace_refused: the step fails and leaves no database"
else
  fail trace_refused "the step left a database or did not name the trace (see $log)"
fi

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "hold repair tests took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
