# Header parser flow constraints

source /opt/signoff/sdc.tcl

# Periods (ns). The parse clock's period is set in the block's flow configuration, a placeholder until the period search at
# full size sets it, and the divided clock runs at twice it
if {![info exists ::env(PARSE_PERIOD)]} {
  error "flow.sdc: PARSE_PERIOD is not set"
}
set parse_period $::env(PARSE_PERIOD)
set class_period [expr {2 * $parse_period}]
set test_period 20.0
set tcr_period 20.0

# Parse clock
create_clock -name clk -period $parse_period [get_ports clk]

# Divided clock, at the output of its gate on clk's tree. It rises with every second rising edge of clk and
# falls half a parse period later. The flow takes it out while the tree is built (CLOCKS_AFTER_TREE), because the tree
# builder's latency balancer loses the sinks of a generated clock and would leave the divided branch unbalanced.
create_generated_clock -name clk_class -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins *u_gate_divider.u_icg/GCLK]

# Test clocks. The class registers' test-clock mux sits before the divider's gate, and a clock defined on the gate's
# output stops every other clock there, so the test clock is defined again on that output, as itself
create_clock -name test_clk -period $test_period [get_ports test_clk]
create_generated_clock -name test_clk_class -source [get_ports test_clk] -master_clock test_clk -divide_by 1 -add \
  [get_pins *u_gate_divider.u_icg/GCLK]
create_clock -name tcr_clk -period $tcr_period [get_ports tcr_clk]

# The clock muxes pass either the test clock or the functional clocks, never both, so the two never meet on one path
set functional_clocks [get_clocks {clk clk_class}]
set test_clocks [get_clocks {test_clk test_clk_class}]
set_clock_groups -physically_exclusive -group $functional_clocks -group $test_clocks

# Margins
set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Input port and divided-clock phase, on the parse clock
set parse_inputs [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_error}]
set parse_outputs [get_ports {in_ready class_phase}]
set parse_outside [at_mean_arrival clk]
set_input_delay {*}$parse_outside -max [expr {0.3 * $parse_period}] $parse_inputs
set_input_delay {*}$parse_outside -min 0.0 $parse_inputs
set_output_delay {*}$parse_outside -max [expr {0.3 * $parse_period}] $parse_outputs
set_output_delay {*}$parse_outside -min 0.0 $parse_outputs

# Result and management ports, on the divided clock
set class_inputs [get_ports {res_ready mgmt_valid mgmt_write mgmt_addr* mgmt_wdata*}]
set class_outputs [concat [get_ports -filter "direction == output" res_*] [get_ports {mgmt_ready mgmt_rvalid mgmt_rdata*}]]
set class_outside [at_mean_arrival clk_class]
set_input_delay {*}$class_outside -max [expr {0.3 * $class_period}] $class_inputs
set_input_delay {*}$class_outside -min 0.0 $class_inputs
set_output_delay {*}$class_outside -max [expr {0.3 * $class_period}] $class_outputs
set_output_delay {*}$class_outside -min 0.0 $class_outputs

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
set_max_delay $parse_period -from [get_ports {rst_parse_n rst_class_n tcr_rst_n}]
set_false_path -hold -from [get_ports {rst_parse_n rst_class_n tcr_rst_n}]

# The test-control register changes only while the logic it controls is stopped, so bound its outputs to one register period instead of timing them
set_max_delay $tcr_period -ignore_clock_latency -from [get_clocks tcr_clk] -to [concat $functional_clocks $test_clocks]
set_false_path -hold -from [get_clocks tcr_clk] -to [concat $functional_clocks $test_clocks]

# The port holds also reach the functional outputs, whose output delay alone can exceed that bound at a long divided period, so give those paths one register period on top of the larger output budget
set_max_delay [expr {$tcr_period + 0.3 * $class_period}] -ignore_clock_latency -from [get_clocks tcr_clk] -to [concat $parse_outputs $class_outputs]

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

# Scan data pins capture only in shift mode, where test_clk drives every flop and times the chain links. Under the functional clocks a link between the two domains would be timed as a functional path, so bound those paths by the test clock's period and drop their hold checks; the equivalence check of the final netlist with scan enable at 0 shows that these pins reach no functional state
set scan_data_pins [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SCD"]
set_max_delay $test_period -ignore_clock_latency -from $functional_clocks -to $scan_data_pins
set_false_path -hold -from $functional_clocks -to $scan_data_pins
