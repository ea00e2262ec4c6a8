# Stream switch functional-mode constraints

source /opt/signoff/sdc.tcl

# Periods (ns). The core period is set in the block's flow configuration, the rx and tx periods follow at the ratios
# of the first targets, so that the rates hold at every period that the period search tries, and the statistics clock
# runs at twice the core period
if {![info exists ::env(CORE_PERIOD)]} {
  error "func.sdc: CORE_PERIOD is not set"
}
set core_period $::env(CORE_PERIOD)
set rx_period [expr {1.28 * $core_period}]
set tx_period [expr {1.32 * $core_period}]
set tcr_period 20.0

# Functional clocks
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period $tx_period [get_ports clk_tx]

# Statistics clock, at the output of the divider's gate on clk_core's tree. It rises with every second rising edge of
# clk_core and falls half a core period later. The flow takes it out while the tree is built (CLOCKS_AFTER_TREE),
# because the tree builder's latency balancer loses the sinks of a generated clock and would leave the statistics
# branch unbalanced.
create_generated_clock -name clk_stats -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins *u_gate_divider.u_icg/GCLK]

# Test-control clock
create_clock -name tcr_clk -period $tcr_period [get_ports tcr_clk]

# Hold the test-control register in functional mode: its update stage drives scan enable (also the clock gates' test enable), test mode (clock muxes, divider gate, phase and reset hold) and the port holds, all 0 after reset
foreach register {scan_en test_mode in_hold out_hold} {
  set_case_analysis 0 [get_pins -of_objects [get_cells *u_tcr.$register*] -filter "direction == output"]
}

# Margins
set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Input lanes, on clk_rx
set rx_inputs [get_ports {rx_valid* rx_data* rx_sop* rx_eop* rx_bytes*}]
set rx_outside [at_mean_arrival clk_rx]
set_input_delay {*}$rx_outside -max [expr {0.3 * $rx_period}] $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs
set_output_delay {*}$rx_outside -max [expr {0.3 * $rx_period}] [get_ports rx_ready*]
set_output_delay {*}$rx_outside -min 0.0 [get_ports rx_ready*]

# Output lanes, on clk_tx. Their registers launch on the falling edge, so the output budget leaves 0.4 of a period.
set tx_outputs [get_ports {tx_valid* tx_data* tx_sop* tx_eop* tx_bytes* tx_source*}]
set tx_outside [at_mean_arrival clk_tx]
set_input_delay {*}$tx_outside -max [expr {0.3 * $tx_period}] [get_ports tx_ready*]
set_input_delay {*}$tx_outside -min 0.0 [get_ports tx_ready*]
set_output_delay {*}$tx_outside -max [expr {0.1 * $tx_period}] $tx_outputs
set_output_delay {*}$tx_outside -min 0.0 $tx_outputs

# Statistics phase, on clk_core, launched on its falling edge
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports stats_phase]
set_output_delay {*}$core_outside -min 0.0 [get_ports stats_phase]

# Management port. Its neighbour has only clk_core and makes one transfer in two core cycles, so the port is timed
# against clk_core with 0.3 of the transfer. The inputs get two core periods for setup into clk_stats and keep their
# hold check on the capturing edge. The outputs, launched on the falling edge of clk_stats, get until the next
# statistics edge for setup, and their hold is checked against the statistics edge before the launch.
set mgmt_inputs [get_ports {mgmt_valid mgmt_write mgmt_addr* mgmt_wdata*}]
set mgmt_outputs [get_ports {mgmt_ready mgmt_rvalid mgmt_rdata*}]
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period}] $mgmt_inputs
set_input_delay {*}$core_outside -min 0.0 $mgmt_inputs
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $mgmt_outputs
set_output_delay {*}$core_outside -min 0.0 $mgmt_outputs
set_multicycle_path -setup 2 -start -from $mgmt_inputs
set_multicycle_path -hold 1 -start -from $mgmt_inputs
set_multicycle_path -setup 2 -end -to $mgmt_outputs
set_multicycle_path -hold 1 -end -to $mgmt_outputs

# Test-control port
set tcr_outside [at_mean_arrival tcr_clk]
set_input_delay {*}$tcr_outside -max [expr {0.3 * $tcr_period}] [get_ports {tcr_di tcr_update}]
set_input_delay {*}$tcr_outside -min 0.0 [get_ports {tcr_di tcr_update}]
set_output_delay {*}$tcr_outside -max [expr {0.3 * $tcr_period}] [get_ports tcr_do]
set_output_delay {*}$tcr_outside -min 0.0 [get_ports tcr_do]

# Scan ports
# Hold the scan inputs at 0, as the tester does outside shift mode
set_case_analysis 0 [get_ports scan_in*]

# Budget each scan output against the clock of the flop that ends its chain, since a chain may end in any domain
set scan_outside {}
foreach port [get_ports scan_out*] {
  set domain ""
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    foreach clock [get_property $start clocks] {
      set domain [get_name $clock]
    }
  }
  if {$domain eq ""} continue
  if {![dict exists $scan_outside $domain]} {
    dict set scan_outside $domain [at_mean_arrival $domain]
  }
  set period [get_property [get_clocks $domain] period]
  set_output_delay {*}[dict get $scan_outside $domain] -max [expr {0.3 * $period}] $port
  set_output_delay {*}[dict get $scan_outside $domain] -min 0.0 $port
}

# Resets are asynchronous and reach the logic only through synchronisers or the test-control register, so bound them instead of timing them against a clock
set reset_ports [get_ports {rst_rx_n rst_core_n rst_stats_n rst_tx_n tcr_rst_n}]
set_max_delay $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# Between clk_rx or clk_tx and clk_core pass only FIFO words read under the pointer protocol, Gray pointers into synchronisers and the link reset requests into the rx and tx sides' reset synchronisers, so bound each direction to the shorter of its two periods instead of timing it
set rx_core_bound [expr {min($rx_period, $core_period)}]
set core_tx_bound [expr {min($core_period, $tx_period)}]
set_max_delay $rx_core_bound -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay $rx_core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_max_delay $core_tx_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay $core_tx_bound -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# Scan data pins capture nothing here, because the case analysis above holds scan enable at 0. Bound their paths by the test clock's period rather than time chain links between the domains as functional paths, and drop their hold checks; the equivalence check of the final netlist with scan enable at 0 shows that these pins reach no functional state
set shift_period 20.0
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == SCD"]
set_max_delay $shift_period -ignore_clock_latency -to $scan_data_pins
set_false_path -hold -to $scan_data_pins

# Lockup latches pass scan data alone, because every path out of them ends at a scan data pin bounded above. Bound their D pins the same way, so that the latches' time borrowing does not stand as the worst functional slack and hide the margin of the real paths
set lockup_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_dl*"] -filter "lib_pin_name == D"]
if {[llength $lockup_data_pins] > 0} {
  set_max_delay $shift_period -ignore_clock_latency -to $lockup_data_pins
  set_false_path -hold -to $lockup_data_pins
}
