# Stream switch flow constraints

source /opt/signoff/sdc.tcl

# Periods (ns). The core period is set in the block's flow configuration, the rx and tx periods follow at the ratios
# of the first targets, so that the rates hold at every period that the period search tries, and the statistics clock
# runs at twice the core period
if {![info exists ::env(CORE_PERIOD)]} {
  error "flow.sdc: CORE_PERIOD is not set"
}
set core_period $::env(CORE_PERIOD)
set rx_period [expr {1.28 * $core_period}]
set tx_period [expr {1.32 * $core_period}]
set test_period 20.0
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

# Test clocks. The statistics registers' test-clock mux sits before the divider's gate, and a clock defined on the
# gate's output stops every other clock there, so the test clock is defined again on that output, as itself
create_clock -name test_clk -period $test_period [get_ports test_clk]
create_generated_clock -name test_clk_stats -source [get_ports test_clk] -master_clock test_clk -divide_by 1 -add \
  [get_pins *u_gate_divider.u_icg/GCLK]
create_clock -name tcr_clk -period $tcr_period [get_ports tcr_clk]

# The clock muxes pass either the test clock or the functional clocks, never both, so the two never meet on one path
set functional_clocks [get_clocks {clk_rx clk_core clk_stats clk_tx}]
set test_clocks [get_clocks {test_clk test_clk_stats}]
set_clock_groups -physically_exclusive -group $functional_clocks -group $test_clocks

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
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max [expr {0.3 * $test_period}] [get_ports {scan_in*}]
set_input_delay {*}$test_outside -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$test_outside -max [expr {0.3 * $test_period}] [get_ports {scan_out*}]
set_output_delay {*}$test_outside -min 0.0 [get_ports {scan_out*}]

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

# The test-control register changes only while the logic it controls is stopped, so bound its outputs to one register period instead of timing them
set_max_delay $tcr_period -ignore_clock_latency -from [get_clocks tcr_clk] -to [concat $functional_clocks $test_clocks]
set_false_path -hold -from [get_clocks tcr_clk] -to [concat $functional_clocks $test_clocks]

# The port holds also reach the functional outputs, whose output delay alone can exceed that bound, so give those paths one register period on top of the largest output budget
set held_outputs [concat [get_ports rx_ready*] $tx_outputs [get_ports stats_phase] $mgmt_outputs]
set_max_delay [expr {$tcr_period + 0.6 * $core_period}] -ignore_clock_latency -from [get_clocks tcr_clk] -to $held_outputs

# In shift mode scan enable is 1 at every stitched flop and clock gate, so the test clock never captures at a functional data input. Drop those checks (D of scan and non-scan flops, clock gate enables, SRAM inputs) so that the flow repairs only shift paths
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"]
set plain_flops [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]
set clock_gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*"]
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set functional_inputs [concat \
  [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == D"] \
  [get_pins -quiet -of_objects $plain_flops -filter "lib_pin_name == D"] \
  [get_pins -quiet -of_objects $clock_gates -filter "lib_pin_name == GATE"] \
  [get_pins -quiet -of_objects $srams -filter "direction == input && lib_pin_name != A_CLK"]]
set_false_path -from $test_clocks -to $functional_inputs

# Scan data pins capture only in shift mode, where test_clk drives every flop and times the chain links. Under the functional clocks a link between two domains would be timed as a functional path, so bound those paths by the test clock's period and drop their hold checks; the equivalence check of the final netlist with scan enable at 0 shows that these pins reach no functional state
set scan_data_pins [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SCD"]
set_max_delay $test_period -ignore_clock_latency -from $functional_clocks -to $scan_data_pins
set_false_path -hold -from $functional_clocks -to $scan_data_pins
