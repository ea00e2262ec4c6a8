#!/usr/bin/env bash
# Check script tests
set -u
cd "$(dirname "$0")/../.."

work=build/checks/tests
case_dir=tests/cases/checks
stdcells=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
setup=$case_dir/tiny.setup
scandef=$case_dir/tiny.scandef
passed=0
failed=0
failures=()
started=$SECONDS

# Run one check and compare its verdict with the expected one.
# A check that finds a fault must exit 1 and print the named fault. Exit 2
# means it could not run, which counts only where bad input is the point.
check() {
  local name=$1 want=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=
  case $want in
    pass) [ $status -eq 0 ] || verdict="exit $status, expected 0" ;;
    fail) [ $status -eq 1 ] || verdict="exit $status, expected 1" ;;
    error) [ $status -eq 2 ] || verdict="exit $status, expected 2" ;;
  esac
  if [ -z "$verdict" ] && [ -n "$pattern" ] && ! grep -qE -- "$pattern" "$log"; then
    verdict="no line matching '$pattern'"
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

# Compare the hand-drawn wires with their known lengths
known_lengths() {
  local report=$1 expect=$2 ok=0
  while read -r pin length kind; do
    if grep -qE "[[:space:]]$pin[[:space:]]+$length $kind" "$report"; then
      echo "known_wires: $pin $length um $kind as drawn"
    else
      echo "known_wires: $pin expected $length um $kind, report has:"
      grep -E "[[:space:]]$pin[[:space:]]" "$report"
      ok=1
    fi
  done < "$expect"
  return $ok
}

# Wirelength in both modes must agree
same_total() {
  local first second
  first=$(grep '^scan_wirelength_um' "$1") || return 2
  second=$(grep '^scan_wirelength_um' "$2") || return 2
  echo "SCANDEF mode: $first, traced mode: $second"
  [ "$first" = "$second" ]
}

rm -rf "$work"
mkdir -p "$work"

echo "=== later block revisions keep the first setup"
first_setup=tests/cases/packet_buffer/flow/clutha.setup
sed 's/^hold_margin .*/hold_margin 0.07/' "$first_setup" > "$work/changed.setup"
check setup_same pass 'SETUP SAME' bash tests/checks/same_setup.sh
check setup_changed fail 'changed.setup differs from' bash tests/checks/same_setup.sh "$first_setup" "$work/changed.setup"
check setup_missing error 'missing .*no_such.setup' bash tests/checks/same_setup.sh "$first_setup" "$work/no_such.setup"

echo "=== setup reader on port_links records"
check setup_port_links pass 'SETUP PORT LINKS PASS' python3 tests/checks/test_setup_port_links.py "$work/setup_port_links"

echo "=== wire RC fit on synthetic tables"
check correlate_rc pass 'CORRELATE_RC PASS' python3 tests/checks/test_correlate_rc.py "$work/correlate_rc"

echo "=== reset domains"
rdc_cases=$case_dir/reset_domain
rdc_work=$work/reset_domain
mkdir -p "$rdc_work"
rdc_liberty=(--liberty "${FLOW_HOME:-/missing}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  --liberty "${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib")
rdc=(python3 scripts/reset_domain/reset_domain.py "${rdc_liberty[@]}")
sed 's/link_hold (.A(rx_core_n)/link_hold (.A(rst_rx_n)/' "$rdc_cases/link_sync.v" > "$rdc_work/link_async.v"
sed 's/sg13g2_nand2_1 strobe_gate/sg13g2_nand2_9 strobe_gate/' "$rdc_cases/link_gate.v" > "$rdc_work/unknown_cell.v"
sed 's/core_reg (\(.*\)\.RESET_B(core_rst_n)/core_reg (\1.RESET_B()/' "$rdc_cases/link_gate.v" > "$rdc_work/open_clear.v"
sed 's/core_reg (\(.*\)\.RESET_B(core_rst_n)/core_reg (\1.RESET_B(floating_n)/' "$rdc_cases/link_gate.v" > "$rdc_work/floating_clear.v"
grep -v '^constant' "$rdc_cases/flops.cfg" > "$rdc_work/no_constants.cfg"
sed 's/link_and (.A(rst_rx_n), .B(rst_core_n)/link_and (.A(rst_rx_n), .B(tie_hi)/' "$rdc_cases/core_to_clocked.v" \
  > "$rdc_work/clocked_rx_only.v"
{ cat "$rdc_cases/flops.cfg"; echo 'accept core_reg rst_rx_n because the strobe only counts'; } > "$rdc_work/accept.cfg"
sed 's/qualify (.A(link_q), .B(link_rst_n)/qualify (.A(link_q), .B(tie_hi)/' "$rdc_cases/clocked_qualifier.v" \
  > "$rdc_work/unqualified.v"
{ cat "$rdc_cases/flops.cfg"; echo 'accept link_reg rst_rx_n because nothing reaches it'; } > "$rdc_work/accept_stale.cfg"
check rdc_link_gate fail 'VIOLATION core_reg/D on \{rst_core_n\}: rst_rx_n from link_reg on \{rst_rx_n rst_core_n\} via link_reg -> strobe_gate/A' \
  "${rdc[@]}" --netlist "$rdc_cases/link_gate.v" --config "$rdc_cases/flops.cfg"
check rdc_link_sram fail 'VIOLATION u_ram/A_ADDR\[0\] on \{rst_core_n\}: rst_rx_n from link_reg on \{rst_rx_n rst_core_n\} via link_reg -> address_mux/A1' \
  "${rdc[@]}" --netlist "$rdc_cases/link_sram.v" --config "$rdc_cases/sram.cfg"
check rdc_link_sync pass 'rx_sync0_reg/D on \{rst_core_n\} samples reset port\(s\) \{rst_rx_n\} directly' \
  "${rdc[@]}" --netlist "$rdc_cases/link_sync.v" --config "$rdc_cases/flops.cfg"
check rdc_link_async fail 'VIOLATION core_reg/D on \{rst_core_n\}: rst_rx_n from link_reg on \{rst_rx_n\}' \
  "${rdc[@]}" --netlist "$rdc_work/link_async.v" --config "$rdc_cases/flops.cfg"
check rdc_core_to_link pass 'registers cleared by \{rst_rx_n rst_core_n\}: 1$' \
  "${rdc[@]}" --netlist "$rdc_cases/core_to_link.v" --config "$rdc_cases/flops.cfg"
check rdc_core_to_clocked pass 'registers cleared at clock edges by \{rst_rx_n rst_core_n\}: 1$' \
  "${rdc[@]}" --netlist "$rdc_cases/core_to_clocked.v" --config "$rdc_cases/clocked.cfg"
check rdc_clocked_rx_only fail 'VIOLATION link_reg/D on \{rst_rx_n\}: rst_core_n from core_reg on \{rst_core_n\}' \
  "${rdc[@]}" --netlist "$rdc_work/clocked_rx_only.v" --config "$rdc_cases/clocked.cfg"
check rdc_clocked_qualifier pass 'clear held by reset_reg at 0: 1 registers on \{rst_rx_n rst_core_n\} settle, 0 other' \
  "${rdc[@]}" --netlist "$rdc_cases/clocked_qualifier.v" --config "$rdc_cases/clocked.cfg"
check rdc_unqualified fail 'VIOLATION held_reg/D follows link_reg, whose clear from reset_reg is not timed' \
  "${rdc[@]}" --netlist "$rdc_work/unqualified.v" --config "$rdc_cases/clocked.cfg"
check rdc_accepted pass 'accepted: 1 sink pin\(s\) of core_reg reached by \{rst_rx_n\}, because the strobe only counts' \
  "${rdc[@]}" --netlist "$rdc_cases/link_gate.v" --config "$rdc_work/accept.cfg"
check rdc_accept_stale error 'accept record for link_reg accepts no sink pin' \
  "${rdc[@]}" --netlist "$rdc_cases/link_gate.v" --config "$rdc_work/accept_stale.cfg"
check rdc_no_constants fail 'VIOLATION lockup/D on \{\}: .*tcr_rst_n from link_reg' \
  "${rdc[@]}" --netlist "$rdc_cases/core_to_link.v" --config "$rdc_work/no_constants.cfg"
check rdc_unknown_cell error 'no Liberty view for sg13g2_nand2_9' \
  "${rdc[@]}" --netlist "$rdc_work/unknown_cell.v" --config "$rdc_cases/flops.cfg"
check rdc_open_clear error 'core_reg/RESET_B \(sg13g2_dfrbpq_1\) is not connected' \
  "${rdc[@]}" --netlist "$rdc_work/open_clear.v" --config "$rdc_cases/flops.cfg"
check rdc_floating_clear error 'undriven nets, which the check cannot classify: core_reg/RESET_B' \
  "${rdc[@]}" --netlist "$rdc_work/floating_clear.v" --config "$rdc_cases/flops.cfg"
check rdc_unowned_sram error 'macro u_ram \(RM_IHPSG13_1P_256x32_c2_bm_bist\) matches 0 macro records' \
  "${rdc[@]}" --netlist "$rdc_cases/link_sram.v" --config "$rdc_cases/flops.cfg"
check rdc_missing_liberty error 'missing Liberty file .*no_such.lib' \
  python3 scripts/reset_domain/reset_domain.py --liberty "$work/no_such.lib" --netlist "$rdc_cases/link_gate.v" \
  --config "$rdc_cases/flops.cfg"

echo "=== preparing the tiny block in $work"
if ! [ -f "$stdcells" ]; then
  echo "FAIL prepare: no Liberty at $stdcells (is PDK_ROOT set?)"
  echo "0 passed, 1 failed"
  exit 1
fi
python3 tests/checks/variants.py "$case_dir" "$work/variants"
if ! TINY_NETLIST=$case_dir/tiny.v TINY_OUT=$work/tiny \
    openroad -no_init -no_splash -exit -threads 3 $case_dir/route_tiny.tcl > "$work/route.log" 2>&1 \
    || ! [ -f "$work/tiny/tiny.odb" ]; then
  echo "FAIL prepare: place and route of the tiny block (see $work/route.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "placed and routed in $((SECONDS - started)) s"
routed=$work/tiny/tiny.v
odb=$work/tiny/tiny.odb
edit() {
  EDIT_IN=$odb EDIT_OUT=$1 EDIT_ACTION=$2 openroad -no_init -no_splash -exit tests/checks/edit_db.tcl \
    > "$1.log" 2>&1 || echo "edit $2 failed (see $1.log)"
}
edit "$work/unrouted.odb" "unroute a2_qn"
edit "$work/floating.odb" "float br4_reg SCE"
edit "$work/buffered.odb" "buffer b_sync_stage_reg D"
edit "$work/swapped.odb" "swap tcr_se_reg sg13g2_sdfrbp_2"
edit "$work/reconnected.odb" "reconnect b_sync_stage_reg D a2_q"
edit "$work/untouched.odb" "untouch b_sync_stage_reg"
edit "$work/like_swap.odb" "pinswap rst_hold A B"
edit "$work/mux_swap.odb" "pinswap tcr_tm_mux A0 A1"
edit "$work/enable_free.odb" "reconnect br4_reg SCE br3_q"
edit "$work/reset_free.odb" "reconnect a3_reg RESET_B rst_n"
echo no_such_flop >"$work/missing.dont_touch"
KNOWN_IN=$odb KNOWN_OUT=$work/known.odb KNOWN_EXPECT=$work/known.txt \
  openroad -no_init -no_splash -exit tests/checks/known_wires.tcl > "$work/known_wires.log" 2>&1

echo "=== independent judge"
judge=(python3 scripts/judge/judge.py --liberty "$stdcells" --setup "$setup" --dont-touch-list "$work/tiny/tiny.dont_touch")
check judge_good pass 'JUDGE PASS' "${judge[@]}" --netlist "$routed" --scandef "$scandef"
check judge_swapped fail 'chain 1 element 5: SCANDEF has flop br4_reg' \
  "${judge[@]}" --netlist "$routed" --scandef "$work/variants/swapped.scandef"
check judge_missing_latch fail 'chain 1 element 4: SCANDEF has latch lockup_2' \
  "${judge[@]}" --netlist "$work/variants/missing_latch.v" --scandef "$scandef"
check judge_floating_enable fail 'br4_reg/SCE is driven from nothing' \
  "${judge[@]}" --netlist "$work/variants/floating_enable.v" --scandef "$scandef"
check judge_omission fail 'eligible flop br3_reg is in no chain' \
  "${judge[@]}" --netlist "$work/variants/omitted.v" --scandef "$scandef"
check judge_double_driven fail 'net scan_out\[0\] has several drivers' \
  "${judge[@]}" --netlist "$work/variants/double_driven.v" --scandef "$scandef"
check judge_unknown_dont_touch error 'dont-touch instance no_such_flop is not in the netlist' \
  "${judge[@]}" --netlist "$routed" --scandef "$scandef" --dont-touch-list "$work/missing.dont_touch"

echo "=== flush"
flush=(bash scripts/flush/run_flush.sh --liberty "$stdcells" --setup "$setup" --hold rst_n=0)
check flush_good pass 'judge compared 13 flops over 6 loads, 0 mismatches' \
  "${flush[@]}" --out "$work/flush_good" --netlist "$routed" --scandef "$scandef" --judge
check flush_traced pass 'FLUSH PASS' "${flush[@]}" --out "$work/flush_traced" --netlist "$routed" --trace
check flush_swapped fail 'judge br4_reg sits at chain1 position 6' \
  "${flush[@]}" --out "$work/flush_swapped" --netlist "$routed" --scandef "$work/variants/swapped.scandef" --judge
check flush_missing_latch fail '2 links of the chain list are not connected' \
  "${flush[@]}" --out "$work/flush_missing_latch" --netlist "$work/variants/missing_latch.v" --scandef "$scandef"
check flush_wrong_latch fail 'chain0 best fit: latency 8 shift cycles' \
  "${flush[@]}" --out "$work/flush_wrong_latch" --netlist "$work/variants/wrong_latch.v" --scandef "$scandef"
check flush_stock_order fail 'traced0 best fit: latency 6 shift cycles' \
  "${flush[@]}" --out "$work/flush_stock_order" --netlist "$work/variants/stock_order.v" --trace

echo "=== scan wirelength"
check wirelength_scandef pass 'SCAN WIRELENGTH PASS' bash scripts/scan_wirelength.sh --odb "$odb" \
  --setup "$setup" --scandef "$scandef" --report "$work/wirelength_scandef.rpt"
check wirelength_traced pass 'SCAN WIRELENGTH PASS' bash scripts/scan_wirelength.sh --odb "$odb" \
  --setup "$setup" --report "$work/wirelength_traced.rpt"
check wirelength_modes_agree pass 'SCANDEF mode' same_total "$work/wirelength_scandef.log" \
  "$work/wirelength_traced.log"
check wirelength_known_run pass 'SCAN WIRELENGTH PASS' bash scripts/scan_wirelength.sh --odb "$work/known.odb" \
  --setup "$setup" --scandef "$scandef" --report "$work/wirelength_known.rpt"
check wirelength_known pass 'as drawn' known_lengths "$work/wirelength_known.rpt" "$work/known.txt"
check wirelength_unrouted fail 'net a2_qn is not routed' bash scripts/scan_wirelength.sh --odb "$work/unrouted.odb" \
  --setup "$setup" --scandef "$scandef"

echo "=== equivalence"
equiv=(python3 scripts/equiv/equiv.py --liberty "$stdcells" --setup "$setup" --gold "$case_dir/tiny_prestitch.v")
check equiv_good pass 'proof: proved' "${equiv[@]}" --gate "$routed" --out "$work/equiv_good"
check equiv_moved fail 'proof: different' "${equiv[@]}" --gate "$work/variants/moved.v" --out "$work/equiv_moved"

echo "=== kept dont-touch and register flops"
kept=(python3 scripts/kept/kept.py --liberty "$stdcells" --setup "$setup" --placed "$odb")
check kept_good pass 'KEPT PASS' "${kept[@]}" --final "$odb" --out "$work/kept_good"
check kept_buffered pass 'KEPT PASS' "${kept[@]}" --final "$work/buffered.odb" --out "$work/kept_buffered"
check kept_swapped fail 'tcr_se_reg changed from sg13g2_sdfrbp_1 to sg13g2_sdfrbp_2' \
  "${kept[@]}" --final "$work/swapped.odb" --out "$work/kept_swapped"
check kept_reconnected fail 'b_sync_stage_reg/D was driven from pin a3_reg/Q, now from pin a2_reg/Q' \
  "${kept[@]}" --final "$work/reconnected.odb" --out "$work/kept_reconnected"
check kept_flag_lost fail 'b_sync_stage_reg lost its dont-touch flag' \
  "${kept[@]}" --final "$work/untouched.odb" --out "$work/kept_flag_lost"
check kept_like_swap pass 'rst_hold \(sg13g2_or2_1\) has its inputs A, B swapped' \
  "${kept[@]}" --final "$work/like_swap.odb" --out "$work/kept_like_swap"
check kept_mux_swap fail 'tcr_tm_reg/Q no longer reaches pin tcr_tm_mux/A0' \
  "${kept[@]}" --final "$work/mux_swap.odb" --out "$work/kept_mux_swap"
check kept_no_database error 'missing database' "${kept[@]}" --final "$work/no_such.odb" --out "$work/kept_missing"

echo "=== shift-mode exceptions"
shift_sdc=$case_dir/tiny_shift.sdc
sed 's#^set_false_path -to \[get_pins {#&lockup_0/D #' "$shift_sdc" > "$work/latch_exempt.sdc"
{ cat "$shift_sdc"; echo 'set_multicycle_path 2 -setup -to [get_pins br1_reg/D]'; } > "$work/multicycle.sdc"
{ cat "$shift_sdc"; echo 'set_disable_timing [get_cells br2_and]'; } > "$work/disabled.sdc"
{ cat "$shift_sdc"; echo 'set_voltage 1.2'; } > "$work/unparsed.sdc"
python3 tests/checks/swap_scan_mux.py "$stdcells" "$work/swapped_mux.lib" sg13g2_sdfrbp_1
exempt=(python3 scripts/exempt/exempt.py --setup "$setup")
check exempt_good pass 'summary: 13 exempted inputs, 0 failed; 2 reset ports' \
  "${exempt[@]}" --odb "$odb" --liberty "$stdcells" --sdc "$shift_sdc" --out "$work/exempt_good"
check exempt_enable_free fail 'br4_reg/D .*scan enable SCE is not constant in shift mode, driven from br3_reg/Q' \
  "${exempt[@]}" --odb "$work/enable_free.odb" --liberty "$stdcells" --sdc "$shift_sdc" --out "$work/exempt_enable_free"
check exempt_mux_reversed fail 'a2_reg/D .*next_state "\(SCE\*D\)\+\(!SCE\*SCD\)" lets D through with SCE=1' \
  "${exempt[@]}" --odb "$odb" --liberty "$work/swapped_mux.lib" --sdc "$shift_sdc" --out "$work/exempt_mux_reversed"
check exempt_reset_free fail 'port rst_n .*can still reset a3_reg through RESET_B in shift mode' \
  "${exempt[@]}" --odb "$work/reset_free.odb" --liberty "$stdcells" --sdc "$shift_sdc" --out "$work/exempt_reset_free"
check exempt_latch fail 'lockup_0/D \(latch data.*reaches bf0_reg/SCD' \
  "${exempt[@]}" --odb "$odb" --liberty "$stdcells" --sdc "$work/latch_exempt.sdc" --out "$work/exempt_latch"
check exempt_multicycle fail 'set_multicycle_path -setup\) is of a kind that the check cannot prove' \
  "${exempt[@]}" --odb "$odb" --liberty "$stdcells" --sdc "$work/multicycle.sdc" --out "$work/exempt_multicycle"
check exempt_disabled fail 'the SDC holds set_disable_timing, an exception kind that the check cannot prove' \
  "${exempt[@]}" --odb "$odb" --liberty "$stdcells" --sdc "$work/disabled.sdc" --out "$work/exempt_disabled"
check exempt_unparsed error 'unparsed line in the written SDC: .*invalid command name "set_voltage"' \
  "${exempt[@]}" --odb "$odb" --liberty "$stdcells" --sdc "$work/unparsed.sdc" --out "$work/exempt_unparsed"
check exempt_no_database error 'missing .*no_such.odb' \
  "${exempt[@]}" --odb "$work/no_such.odb" --liberty "$stdcells" --sdc "$shift_sdc" --out "$work/exempt_missing"

echo "=== undriven inputs"
check undriven_good pass 'UNDRIVEN PASS' bash scripts/undriven.sh --odb "$odb"
check undriven_floating fail 'br4_reg/SCE is not connected' bash scripts/undriven.sh --odb "$work/floating.odb"
check undriven_allowed pass 'allowed br4_reg/SCE' bash scripts/undriven.sh --odb "$work/floating.odb" --allow 'br4_reg/SCE'

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "check tests took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
