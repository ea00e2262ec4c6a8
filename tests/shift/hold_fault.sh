#!/usr/bin/env bash
# Shift hold fault on a routed copy
# usage: tests/shift/hold_fault.sh LOG_FOLDER   (needs the reduced block's routed clutha variant from flow/run_block.sh)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

logs=${1:?usage: hold_fault.sh LOG_FOLDER}
block=packet_buffer_reduced
config=$(ls tests/cases/*/flow/$block.mk | head -1)
build=$root/build/$block
results=$build/results/ihp-sg13g2/$block
routed=$results/clutha/5_route.odb
scandef=$results/clutha/4_cts.scandef
variant=clutha_hold_fault
own=$results/$variant
export FLOW_ROOT=$root
export NUM_CORES=${NUM_CORES:-$(nproc)}
started=$SECONDS

say() { echo "hold_fault: $*"; }

give_up() {
  say "FAILED: $1"
  exit 1
}

for file in "$routed" "${routed%.odb}.sdc" "$scandef"; do
  [ -f "$file" ] || give_up "missing $file"
done
[ -d "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
command -v openroad >/dev/null || give_up "missing tool openroad"
mkdir -p "$logs" "$results"
exec 9>"$own.lock"
flock 9

# Reuse the copy that another suite made from the same database and scripts
key=$( { sha256sum "$routed" "${routed%.odb}.sdc" "$scandef" "$config" "$(dirname "$config")/common.mk" tcl/clutha.tcl \
  tests/shift/hold_fault.sh tests/shift/drop_hold_cell.tcl tests/shift/delay_clock.tcl; openroad -version; } \
  | sha256sum | cut -d' ' -f1)
stamp=$own/hold_fault.stamp
if [ -f "$stamp" ] && [ -f "$own/hold_fault.odb" ] && [ "$(sed -n 1p "$stamp")" = "$key" ]; then
  load=$(sed -n 's/^load //p' "$stamp")
  [ -n "$load" ] || give_up "$stamp names no load"
  say "reusing $own/hold_fault.odb, made from the same database and scripts"
  say "load $load"
  say "database $own/hold_fault.odb"
  exit 0
fi
rm -rf "${own:?}" "${build:?}/logs/ihp-sg13g2/$block/$variant"
mkdir -p "$own"

# Take the first engine hold cell off its link, where there is one
say "removing a hold cell from a copy of $routed"
DROP_HOLD_IN=$routed DROP_HOLD_OUT=$own/hold_fault_in.odb openroad -exit -no_init -no_splash tests/shift/drop_hold_cell.tcl \
  >"$logs/drop_hold_cell.log" 2>&1
status=$?
grep '^drop_hold_cell:' "$logs/drop_hold_cell.log" | sed 's/^/    /'
load=$(sed -n 's/^drop_hold_cell: load //p' "$logs/drop_hold_cell.log" | head -1)
if [ $status -eq 0 ] && grep -q '^drop_hold_cell: the database has no clutha hold cell' "$logs/drop_hold_cell.log"; then
  cp "$routed" "$own/hold_fault_in.odb"
elif [ $status -ne 0 ] || [ -z "$load" ] || ! [ -f "$own/hold_fault_in.odb" ]; then
  give_up "no copy without a hold cell (see $logs/drop_hold_cell.log)"
fi
cp "${routed%.odb}.sdc" "$own/hold_fault_in.sdc"

# Delay the capture clock of that link's receiver, or of a link from the SCANDEF
say "delaying the receiver's clock"
(cd "$build" && HOLD_FAULT_LOAD=$load HOLD_FAULT_SCANDEF=$scandef make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/$config" WORK_HOME="$build" FLOW_VARIANT="$variant" \
  run RUN_SCRIPT="$root/tests/shift/delay_clock.tcl" RUN_LOG_NAME_STEM=delay_clock) >"$logs/delay_clock.log" 2>&1
status=$?
grep '^delay_clock:' "$logs/delay_clock.log" | sed 's/^/    /'
load=$(sed -n 's/^delay_clock: load //p' "$logs/delay_clock.log" | head -1)
if [ $status -ne 0 ] || [ -z "$load" ] || ! [ -f "$own/hold_fault.odb" ]; then
  tail -5 "$logs/delay_clock.log" | sed 's/^/    /'
  give_up "no copy with a delayed clock (see $logs/delay_clock.log)"
fi
printf '%s\nload %s\n' "$key" "$load" >"$stamp"
say "made in $((SECONDS - started)) s"
say "load $load"
say "database $own/hold_fault.odb"
