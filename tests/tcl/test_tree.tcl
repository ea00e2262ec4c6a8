# Clock tree walk under the case analysis

source [file join [file dirname [file normalize [info script]]] common.tcl]

proc tree_parents {file} {
  set tree [dict create]
  foreach record [records_of [view_records $file "clutha-timing 1"] tnode] {
    dict set tree [lindex $record 1] [lindex $record 2]
  }
  return $tree
}

proc parent_of {tree pin} {
  return [expr {[dict exists $tree $pin] ? [dict get $tree $pin] : "missing"}]
}

run_test tree {
  set work [test_work tree]
  load_start_design
  set block [ord::get_db_block]
  set options [list -corners fast -setup $case_dir/clutha.setup -fast_libs [corner_libs fast]]

  # Four repeaters make the test clock reach clk_b_tmux/A1 later than A0, which now hangs on clk_a's mux output
  step "putting four repeaters in front of clk_b_tmux/A1 and clk_a's mux output on its A0"
  set mux [$block findInst clk_b_tmux]
  lassign [$mux getLocation] x y
  set test_input [$mux findITerm A1]
  set previous [$test_input getNet]
  $test_input disconnect
  set buffer [[ord::get_db] findMaster sg13g2_buf_1]
  for {set i 0} {$i < 4} {incr i} {
    set repeater [odb::dbInst_create $block $buffer tree_rep_$i]
    $repeater setLocation [expr {$x + 2000 * $i}] $y
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block tree_rep_net_$i]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm X] connect $net
    set previous $net
  }
  $test_input connect $previous
  set functional_input [$mux findITerm A0]
  $functional_input disconnect
  $functional_input connect [[[$block findInst clk_a_tmux] findITerm X] getNet]

  step "exporting the timing view"
  clutha::export_timing $work/tree.txt -sdc $case_dir/shift.sdc {*}$options
  set tree [tree_parents $work/tree.txt]
  foreach {pin parent} {
    clk_b_tmux/A1 tree_rep_3/A
    clk_b_buf/A clk_b_tmux/A1
    b0_reg/CLK clk_b_buf/A
    clk_b_gate/CLK clk_b_buf/A
    b2_reg/CLK clk_b_gate/CLK
    clk_a_buf/A clk_a_tmux/A1
  } {
    set actual [parent_of $tree $pin]
    check "tnode $pin parent $parent ($actual)" {$actual eq $parent}
  }
  set below_a0 [lmap {pin parent} $tree {expr {$parent eq "clk_b_tmux/A0" ? $pin : [continue]}}]
  check "nothing hangs below the disabled input clk_b_tmux/A0 ($below_a0)" {[llength $below_a0] == 0}

  # A generated clock at the mux output stops the test clock, so the export must refuse it by name
  step "exporting with a clock generated at clk_a_tmux/X"
  write_text $work/generated.sdc "[read_text $case_dir/shift.sdc]\ncreate_generated_clock -name test_clk_a\
    -source \[get_ports test_clk\] -master_clock test_clk -divide_by 1 \[get_pins clk_a_tmux/X\]\n"
  set failed [catch {clutha::export_timing $work/generated.txt -sdc $work/generated.sdc {*}$options} message]
  check "the export fails ($message)" {$failed}
  set log $work/generated.txt.work/fast.log
  set text [expr {[file exists $log] ? [read_text $log] : ""}]
  check "the corner log names the clock, its pin and the rule" \
    {[string match "*clock test_clk_a at clk_a_tmux/X*define no clock on the test clock's tree*" [string map {"\n" " "} $text]]}
  check "no timing view written" {![file exists $work/generated.txt]}
}
