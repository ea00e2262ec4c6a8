# Clutha reorder and hold cells

source $::env(FLOW_ROOT)/flow/dont_touch.tcl
source $::env(FLOW_ROOT)/flow/scan_setup.tcl
source $::env(FLOW_ROOT)/tcl/clutha.tcl

# Mark the synchronisers but not the test-control register, as for the stitch
puts "clutha_after_tree: [flow_dont_touch 1 [scan_setup_value register]] registers marked dont-touch"

# Reorder within chains and partitions with the real clock latencies
set reorder $::env(RESULTS_DIR)/clutha_reorder
file delete -force $reorder $reorder.views
clutha::reorder -setup $::env(CLUTHA_SETUP) -scandef $::env(RESULTS_DIR)/3_8_stitch.scandef \
  -sdc $::env(SHIFT_SDC) -functional_sdc $::env(FUNC_SDC) -out $reorder

# Close the hold deficits that the reorder leaves
set holdfix $::env(RESULTS_DIR)/clutha_holdfix
file delete -force $holdfix $holdfix.views
clutha::holdfix -setup $::env(CLUTHA_SETUP) -scandef $reorder/scan.def -sdc $::env(SHIFT_SDC) -out $holdfix
file copy -force $reorder/scan.def $::env(RESULTS_DIR)/4_cts.scandef

flow_dont_touch 0
