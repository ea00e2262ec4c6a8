# Steps after the clock tree

# Drop the flow SDC's two pin-list exceptions (test clock to functional inputs, functional clocks to scan data pins) before reading the SDC again. The port budgets measure clock arrivals through path tags, and a tag that carries an exception of some thousand pins makes that measure take hours
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"]
set plain_flops [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set functional_inputs [concat \
  [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == D"] \
  [get_pins -quiet -of_objects $plain_flops -filter "lib_pin_name == D"] \
  [get_pins -quiet -of_objects $srams -filter "direction == input && lib_pin_name != A_CLK"]]
unset_path_exceptions -from [get_clocks test_clk] -to $functional_inputs
set scan_data_pins [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SCD"]
unset_path_exceptions -from [get_clocks {clk_ing clk_core clk_eg}] -to $scan_data_pins

# Time the ports against the built tree, as sign-off does. SDC_FILE is unset in this stage, so the flow SDC comes under its own name
set ::clock_tree_built 1
set start [clock seconds]
read_sdc $::env(FLOW_SDC)
puts "post_cts: flow SDC read in [expr {[clock seconds] - $start}] s"

# Reorder the chains and add hold cells before the flow's own repair
if {$::env(FLOW_VARIANT) eq "clutha"} {
  source $::env(FLOW_ROOT)/flow/clutha_after_tree.tcl
}

# Repair setup and hold with the tree built
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
