#!/usr/bin/env bash
# Block judge
#
# Usage: flow/judge_block.sh BLOCK VARIANT
#
# Judges a variant's final database in fresh processes: clutha trace, the
# independent chain judge, the flush, equivalence with the pre-stitch netlist,
# undriven inputs, scan wirelength, the dont-touch and register flops kept
# from the placed database, and the shift-mode exceptions proved from the
# netlist. Results go to build/BLOCK/judge/VARIANT.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
block=${1:?usage: judge_block.sh BLOCK VARIANT}
variant=${2:?usage: judge_block.sh BLOCK VARIANT}
platform=ihp-sg13g2
results=$root/build/$block/results/$platform/$block
final=$results/$variant/6_final.odb
place=$results/$variant/3_7_branch.odb
out=$root/build/$block/judge/$variant
# Take the setup file that the variant's flow read
vars=$root/build/$block/objects/$platform/$block/$variant/vars.sh
setup=$(sed -n 's/^export CLUTHA_SETUP="\(.*\)"$/\1/p' "$vars" 2>/dev/null)
export CLUTHA_BIN=${CLUTHA_BIN:-$root/build/engine/clutha}

stdcell=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
signoff_config=$root/signoff/$block.toml

[ -n "$setup" ] || { echo "judge_block: no CLUTHA_SETUP in $vars"; exit 2; }
for file in "$final" "$place" "$setup" "$stdcell" "$signoff_config"; do
  [ -f "$file" ] || { echo "judge_block: missing $file"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
names=()

run_check() {
  local name=$1
  shift
  echo "judge_block: $block/$variant $name started $(date +%H:%M:%S)"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "judge_block: $name passed: $(grep -E "PASS|every chain" "$out/$name.log" | tail -1)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "judge_block: $name FAILED, see $out/$name.log"
    tail -15 "$out/$name.log"
  fi
}

# Write the netlists, one database a process, each with the list of its dont-touch instances
for pair in "prestitch:$place" "final:$final"; do
  name=${pair%%:*}
  printf 'read_db %s\nwrite_verilog %s\n' "${pair#*:}" "$out/$name.v" >"$out/$name.tcl"
  cat >>"$out/$name.tcl" <<TCL
set handle [open $out/$name.dont_touch w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[\$inst isDoNotTouch]} {
    puts \$handle [\$inst getName]
  }
}
close \$handle
TCL
  openroad -exit -no_init -threads 4 "$out/$name.tcl" >"$out/$name.log" 2>&1 \
    || { echo "judge_block: cannot write the $name netlist, see $out/$name.log"; exit 2; }
done

# Find the macros' Liberty views
macro_libs=()
for master in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$out/final.v" | sort -u); do
  lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  [ -f "$lib" ] || { echo "judge_block: no Liberty for $master"; exit 2; }
  macro_libs+=("$lib")
done
liberty_args=(--liberty "$stdcell")
flush_macro_args=()
for lib in "${macro_libs[@]}"; do
  liberty_args+=(--liberty "$lib")
  flush_macro_args+=(--macro-liberty "$lib")
done

# Find the variant's SCANDEF, the reorder's or, where no reorder ran, the stitch's. The stock variants' chains are traced from the netlist instead
case $variant in
  clutha) scandef=$results/$variant/4_cts.scandef ;;
  clutha_noreorder) scandef=$results/$variant/3_8_stitch.scandef ;;
  *) scandef= ;;
esac
[ -z "$scandef" ] || [ -f "$scandef" ] || { echo "judge_block: missing $scandef"; exit 2; }
if [ -n "$scandef" ]; then
  chain_source=(--scandef "$scandef")
else
  chain_source=(--trace)
fi

# Trace with the engine in a fresh process
if [ -n "$scandef" ]; then
  {
    for lib in "$stdcell" "${macro_libs[@]}"; do echo "read_liberty $lib"; done
    echo "read_db $final"
  } >"$out/trace.tcl"
  cat >>"$out/trace.tcl" <<TCL
source $root/tcl/clutha.tcl
clutha::trace -setup $setup -scandef $scandef -out $out/trace
TCL
  run_check trace openroad -exit -no_init "$out/trace.tcl"
fi

# Judge, flush and equivalence from the netlists
judge_args=(--netlist "$out/final.v" "${liberty_args[@]}" --setup "$setup" --dont-touch-list "$out/final.dont_touch")
[ -n "$scandef" ] && judge_args+=(--scandef "$scandef")
run_check judge python3 "$root/scripts/judge/judge.py" "${judge_args[@]}"
run_check flush bash "$root/scripts/flush/run_flush.sh" --out "$out/flush" --netlist "$out/final.v" --setup "$setup" \
  --liberty "$stdcell" "${flush_macro_args[@]}" "${chain_source[@]}" --judge
run_check equiv python3 "$root/scripts/equiv/equiv.py" --gold "$out/prestitch.v" --gate "$out/final.v" \
  "${liberty_args[@]}" --setup "$setup" --out "$out/equiv"
run_check undriven bash "$root/scripts/undriven.sh" --odb "$final"
wirelength_args=(--odb "$final" --setup "$setup" --report "$out/scan_wirelength.rpt")
[ -n "$scandef" ] && wirelength_args+=(--scandef "$scandef")
run_check scan_wirelength bash "$root/scripts/scan_wirelength.sh" "${wirelength_args[@]}"
run_check kept python3 "$root/scripts/kept/kept.py" --placed "$place" --final "$final" --setup "$setup" \
  "${liberty_args[@]}" --out "$out/kept"

# Prove the shift-mode SDC's exceptions, read as sign-off reads them
run_check exempt python3 "$root/scripts/exempt/exempt.py" --odb "$final" --setup "$setup" "${liberty_args[@]}" \
  --config "$signoff_config" --mode shift --root "$root" --out "$out/exempt"

[ ${#names[@]} -gt 0 ] && echo "judge_block: failed checks: ${names[*]}"
echo "judge: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
