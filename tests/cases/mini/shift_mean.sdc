# Mini block, shift mode with port budgets from the mean clock arrival

source /opt/signoff/sdc.tcl

# Test clock
create_clock -name test_clk -period 20.0 [get_ports test_clk]

# Test-control register in shift mode (scan enable, test mode)
set_case_analysis 1 [get_pins tcr_update_0_reg/Q]
set_case_analysis 1 [get_pins tcr_update_1_reg/Q]

# Margins
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan ports, against the register nearest the mean arrival of the test clock
set_load 0.010 [get_ports {scan_out[*]}]
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 6.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional captures do not exist in shift mode. The scan flop's D-pin checks carry no
# Liberty condition, so they are cut by cell type and pin rather than by scan enable.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"] -filter "lib_pin_name == D"]
