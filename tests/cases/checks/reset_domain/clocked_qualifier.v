// Link flop cleared at core clock edges into a core-reset flop behind a qualifier

module clocked_qualifier (clk_core, rst_rx_n, rst_core_n, tcr_clk, tcr_rst_n, tcr_di, din, dout);
  input clk_core;
  input rst_rx_n;
  input rst_core_n;
  input tcr_clk;
  input tcr_rst_n;
  input tcr_di;
  input din;
  output dout;

  wire tie_hi, scan_en, test_mode;
  wire link_raw_n, request_q, stage_q, reset_q, link_rst_n, core_rst_n;
  wire core_q, link_q, taken, held_q;

  sg13g2_tiehi tie_hi_cell (.L_HI(tie_hi));

  // test-control register
  sg13g2_dfrbpq_1 tcr_se_reg (.CLK(tcr_clk), .D(tcr_di), .RESET_B(tcr_rst_n), .Q(scan_en));
  sg13g2_dfrbpq_1 tcr_tm_reg (.CLK(tcr_clk), .D(scan_en), .RESET_B(tcr_rst_n), .Q(test_mode));

  // link reset caught at once, then asserted through two plain stages on the core clock
  sg13g2_and2_1 link_and (.A(rst_rx_n), .B(rst_core_n), .X(link_raw_n));
  sg13g2_dfrbpq_1 request_reg (.CLK(clk_core), .D(tie_hi), .RESET_B(link_raw_n), .Q(request_q));
  sg13g2_dfrbpq_1 stage_reg (.CLK(clk_core), .D(request_q), .RESET_B(tie_hi), .Q(stage_q));
  sg13g2_dfrbpq_1 reset_reg (.CLK(clk_core), .D(stage_q), .RESET_B(tie_hi), .Q(reset_q));
  sg13g2_or2_1 link_hold (.A(reset_q), .B(test_mode), .X(link_rst_n));
  sg13g2_or2_1 core_hold (.A(rst_core_n), .B(test_mode), .X(core_rst_n));

  // core flop into the link flop, and the link flop into a core flop only while the link is out of reset
  sg13g2_dfrbpq_1 core_reg (.CLK(clk_core), .D(din), .RESET_B(core_rst_n), .Q(core_q));
  sg13g2_dfrbpq_1 link_reg (.CLK(clk_core), .D(core_q), .RESET_B(link_rst_n), .Q(link_q));
  sg13g2_and2_1 qualify (.A(link_q), .B(link_rst_n), .X(taken));
  sg13g2_dfrbpq_1 held_reg (.CLK(clk_core), .D(taken), .RESET_B(core_rst_n), .Q(held_q));
  sg13g2_and2_1 dout_gate (.A(held_q), .B(core_q), .X(dout));
endmodule
