# Tiny block shift-mode constraints

# Clocks
create_clock -name test_clk -period 20.0 [get_ports test_clk]
create_clock -name tcr_clk -period 20.0 [get_ports tcr_clk]

# Hold the test-control register in shift mode: scan enable 1 and the clock muxes on the test clock with the reset held inactive
set_case_analysis 1 [get_pins {tcr_se_reg/Q tcr_tm_reg/Q}]

# Resets are asynchronous, so bound them instead of timing them against a clock
set_max_delay 20.0 -from [get_ports {rst_n tcr_rst_n}]
set_false_path -hold -from [get_ports {rst_n tcr_rst_n}]

# The test-control register changes only while the test clock is stopped
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks tcr_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks tcr_clk] -to [get_clocks test_clk]

# With scan enable 1 at every stitched flop the test clock never captures at a D pin. Drop the falling-edge flops' D checks and bound the others' by one period without their hold checks
set_false_path -to [get_pins {af0_reg/D af1_reg/D bf0_reg/D bf1_reg/D}]
set_max_delay 20.0 -ignore_clock_latency -to [get_pins {a0_reg/D a1_reg/D a2_reg/D a3_reg/D br0_reg/D br1_reg/D br2_reg/D br3_reg/D br4_reg/D}]
set_false_path -hold -to [get_pins {a0_reg/D a1_reg/D a2_reg/D a3_reg/D br0_reg/D br1_reg/D br2_reg/D br3_reg/D br4_reg/D}]
