// Core-reset flop into a link-reset flop

module core_to_link (clk_core, rst_rx_n, rst_core_n, tcr_clk, tcr_rst_n, tcr_di, din, dout);
  input clk_core;
  input rst_rx_n;
  input rst_core_n;
  input tcr_clk;
  input tcr_rst_n;
  input tcr_di;
  input din;
  output dout;

  wire tie_hi, scan_en, test_mode, test_mode_n;
  wire link_raw_n, link_rst_n, core_rst_n;
  wire core_q, held, link_q, lockup_q, next_q;

  sg13g2_tiehi tie_hi_cell (.L_HI(tie_hi));

  // test-control register
  sg13g2_dfrbpq_1 tcr_se_reg (.CLK(tcr_clk), .D(tcr_di), .RESET_B(tcr_rst_n), .Q(scan_en));
  sg13g2_dfrbpq_1 tcr_tm_reg (.CLK(tcr_clk), .D(scan_en), .RESET_B(tcr_rst_n), .Q(test_mode));

  // resets, held released in test mode
  sg13g2_and2_1 link_and (.A(rst_rx_n), .B(rst_core_n), .X(link_raw_n));
  sg13g2_or2_1 link_hold (.A(link_raw_n), .B(test_mode), .X(link_rst_n));
  sg13g2_or2_1 core_hold (.A(rst_core_n), .B(test_mode), .X(core_rst_n));

  // core flop into the link flop, held in test mode
  sg13g2_dfrbpq_1 core_reg (.CLK(clk_core), .D(din), .RESET_B(core_rst_n), .Q(core_q));
  sg13g2_inv_1 test_mode_inv (.A(test_mode), .Y(test_mode_n));
  sg13g2_and2_1 hold_gate (.A(core_q), .B(test_mode_n), .X(held));
  sg13g2_sdfrbp_1 link_reg (.CLK(clk_core), .D(held), .RESET_B(link_rst_n), .SCD(din), .SCE(scan_en), .Q(link_q));

  // lockup latch on a chain link, which only a scan data pin reads
  sg13g2_dllrq_1 lockup (.D(link_q), .GATE_N(clk_core), .RESET_B(tie_hi), .Q(lockup_q));
  sg13g2_sdfrbp_1 next_reg (.CLK(clk_core), .D(core_q), .RESET_B(core_rst_n), .SCD(lockup_q), .SCE(scan_en),
    .Q(next_q));
  sg13g2_and2_1 dout_gate (.A(link_q), .B(next_q), .X(dout));
endmodule
