# Packet buffer flow constraints, second revision

source /opt/signoff/sdc.tcl

# Periods (ns)
set ing_period 28.0
set core_period 23.0
set tx_period 15.0
set test_period 20.0
set tcr_period 20.0

# Functional clocks
create_clock -name clk_ing -period $ing_period [get_ports clk_ing]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx -period $tx_period [get_ports clk_tx]

# Test clocks
create_clock -name test_clk -period $test_period [get_ports test_clk]
create_clock -name tcr_clk -period $tcr_period [get_ports tcr_clk]

# The clock muxes pass either the test clock or the functional clocks, never both, so the two never meet on one path
set_clock_groups -physically_exclusive -group {clk_ing clk_core clk_tx} -group {test_clk}

# Margins
set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Ingress port
set ing_inputs [get_ports {ing_valid ing_data* ing_sop ing_eop ing_bytes* ing_queue* ing_error}]
set ing_outside [at_mean_arrival clk_ing]
set_input_delay {*}$ing_outside -max [expr {0.3 * $ing_period}] $ing_inputs
set_input_delay {*}$ing_outside -min 0.0 $ing_inputs
set_output_delay {*}$ing_outside -max [expr {0.3 * $ing_period}] [get_ports ing_ready]
set_output_delay {*}$ing_outside -min 0.0 [get_ports ing_ready]

# Transmit and management ports
set tx_inputs [get_ports {tx_ready mgmt_valid mgmt_write mgmt_addr* mgmt_wdata*}]
set tx_outputs [get_ports {tx_valid tx_data* tx_sop tx_eop tx_bytes* tx_abort tx_frame tx_frame_queue*
  mgmt_ready mgmt_rvalid mgmt_rdata*}]
set tx_outside [at_mean_arrival clk_tx]
set_input_delay {*}$tx_outside -max [expr {0.3 * $tx_period}] $tx_inputs
set_input_delay {*}$tx_outside -min 0.0 $tx_inputs
set_output_delay {*}$tx_outside -max [expr {0.3 * $tx_period}] $tx_outputs
set_output_delay {*}$tx_outside -min 0.0 $tx_outputs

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
set_max_delay $tx_period -from [get_ports {rst_ing_n rst_core_n rst_tx_n tcr_rst_n}]
set_false_path -hold -from [get_ports {rst_ing_n rst_core_n rst_tx_n tcr_rst_n}]

# Domain crossings pass Gray pointers and FIFO words qualified by synchronisers, so bound each to the faster of its two periods instead of timing it
set ing_core_bound [expr {min($ing_period, $core_period)}]
set core_tx_bound [expr {min($core_period, $tx_period)}]
set_max_delay $ing_core_bound -ignore_clock_latency -from [get_clocks clk_ing] -to [get_clocks clk_core]
set_max_delay $ing_core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ing]
set_max_delay $core_tx_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_max_delay $core_tx_bound -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ing] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ing]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# The test-control register changes only while the logic it controls is stopped, so bound its outputs to one register period instead of timing them
set_max_delay $tcr_period -ignore_clock_latency -from [get_clocks tcr_clk] -to [get_clocks {clk_ing clk_core clk_tx test_clk}]
set_false_path -hold -from [get_clocks tcr_clk] -to [get_clocks {clk_ing clk_core clk_tx test_clk}]

# In shift mode scan enable is 1 at every stitched flop, so the test clock never captures at a functional data input. Drop those checks (D of scan and non-scan flops, SRAM inputs) so that the flow repairs only shift paths
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"]
set plain_flops [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set functional_inputs [concat \
  [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == D"] \
  [get_pins -quiet -of_objects $plain_flops -filter "lib_pin_name == D"] \
  [get_pins -quiet -of_objects $srams -filter "direction == input && lib_pin_name != A_CLK"]]
set_false_path -from [get_clocks test_clk] -to $functional_inputs

# Scan data pins capture only in shift mode, where test_clk drives every flop and times the chain links. Under the functional clocks a link between domains would be timed as an unbounded crossing, so bound those paths by the test clock's period and drop their hold checks; the equivalence check of the final netlist with scan enable at 0 shows that these pins reach no functional state
set functional_clocks [get_clocks {clk_ing clk_core clk_tx}]
set scan_data_pins [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SCD"]
set_max_delay $test_period -ignore_clock_latency -from $functional_clocks -to $scan_data_pins
set_false_path -hold -from $functional_clocks -to $scan_data_pins
