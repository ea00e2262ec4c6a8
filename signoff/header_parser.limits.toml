# Header parser limits

kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.15]

[[timing.clock]]
name = "clk"
period_ns = 28.0

[[timing.clock]]
name = "clk_class"
period_ns = 56.0

[[timing.clock]]
name = "test_clk"
period_ns = 20.0

[[timing.clock]]
name = "tcr_clk"
period_ns = 20.0

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10
