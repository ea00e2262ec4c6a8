// Link reset asserted on the core clock before it reaches the link flop

module link_sync (clk_core, rst_rx_n, rst_core_n, tcr_clk, tcr_rst_n, tcr_di, din, dout);
  input clk_core;
  input rst_rx_n;
  input rst_core_n;
  input tcr_clk;
  input tcr_rst_n;
  input tcr_di;
  input din;
  output dout;

  wire tie_hi, scan_en, test_mode;
  wire core_rst_n, rx_seen, rx_core_n, link_rst_n;
  wire link_q, core_q, strobe_n;

  sg13g2_tiehi tie_hi_cell (.L_HI(tie_hi));

  // test-control register
  sg13g2_dfrbpq_1 tcr_se_reg (.CLK(tcr_clk), .D(tcr_di), .RESET_B(tcr_rst_n), .Q(scan_en));
  sg13g2_dfrbpq_1 tcr_tm_reg (.CLK(tcr_clk), .D(scan_en), .RESET_B(tcr_rst_n), .Q(test_mode));

  // input reset sampled on the core clock, cleared by the core reset alone
  sg13g2_or2_1 core_hold (.A(rst_core_n), .B(test_mode), .X(core_rst_n));
  sg13g2_dfrbpq_1 rx_sync0_reg (.CLK(clk_core), .D(rst_rx_n), .RESET_B(core_rst_n), .Q(rx_seen));
  sg13g2_dfrbpq_1 rx_sync1_reg (.CLK(clk_core), .D(rx_seen), .RESET_B(core_rst_n), .Q(rx_core_n));
  sg13g2_or2_1 link_hold (.A(rx_core_n), .B(test_mode), .X(link_rst_n));

  // link flop, set by the synchronised link reset
  sg13g2_sdfbbp_1 link_reg (.CLK(clk_core), .D(din), .RESET_B(tie_hi), .SET_B(link_rst_n), .SCD(core_q), .SCE(scan_en),
    .Q(link_q));

  // core flop taking the link flop through a gate
  sg13g2_nand2_1 strobe_gate (.A(link_q), .B(core_q), .Y(strobe_n));
  sg13g2_dfrbpq_1 core_reg (.CLK(clk_core), .D(strobe_n), .RESET_B(core_rst_n), .Q(core_q));
  sg13g2_buf_1 dout_buf (.A(core_q), .X(dout));
endmodule
