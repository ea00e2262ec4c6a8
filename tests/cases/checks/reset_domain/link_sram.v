// Link-reset flop into an SRAM address

module link_sram (clk_core, rst_rx_n, rst_core_n, tcr_clk, tcr_rst_n, tcr_di, din, dout);
  input clk_core;
  input rst_rx_n;
  input rst_core_n;
  input tcr_clk;
  input tcr_rst_n;
  input tcr_di;
  input din;
  output dout;

  wire tie_hi, tie_lo, scan_en, test_mode;
  wire link_raw_n, link_rst_n, core_rst_n;
  wire link_q, core_q, select_q, address_0, read_q;
  wire [31:0] stored;

  sg13g2_tiehi tie_hi_cell (.L_HI(tie_hi));
  sg13g2_tielo tie_lo_cell (.L_LO(tie_lo));

  // test-control register
  sg13g2_dfrbpq_1 tcr_se_reg (.CLK(tcr_clk), .D(tcr_di), .RESET_B(tcr_rst_n), .Q(scan_en));
  sg13g2_dfrbpq_1 tcr_tm_reg (.CLK(tcr_clk), .D(scan_en), .RESET_B(tcr_rst_n), .Q(test_mode));

  // resets, held released in test mode
  sg13g2_and2_1 link_and (.A(rst_rx_n), .B(rst_core_n), .X(link_raw_n));
  sg13g2_or2_1 link_hold (.A(link_raw_n), .B(test_mode), .X(link_rst_n));
  sg13g2_or2_1 core_hold (.A(rst_core_n), .B(test_mode), .X(core_rst_n));

  // address bit chosen between a link flop and a core flop
  sg13g2_dfrbpq_1 link_reg (.CLK(clk_core), .D(din), .RESET_B(link_rst_n), .Q(link_q));
  sg13g2_dfrbpq_1 core_reg (.CLK(clk_core), .D(read_q), .RESET_B(core_rst_n), .Q(core_q));
  sg13g2_dfrbpq_1 select_reg (.CLK(clk_core), .D(core_q), .RESET_B(core_rst_n), .Q(select_q));
  sg13g2_mux2_1 address_mux (.A0(core_q), .A1(link_q), .S(select_q), .X(address_0));

  // SRAM on the core reset
  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK(clk_core),
    .A_MEN(select_q),
    .A_WEN(core_q),
    .A_REN(select_q),
    .A_ADDR({tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, tie_lo, address_0}),
    .A_DIN({31'h0, core_q}),
    .A_DLY(tie_hi),
    .A_DOUT(stored),
    .A_BM(32'hFFFFFFFF),
    .A_BIST_CLK(tie_lo),
    .A_BIST_EN(tie_lo),
    .A_BIST_MEN(tie_lo),
    .A_BIST_WEN(tie_lo),
    .A_BIST_REN(tie_lo),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(32'h00000000),
    .A_BIST_BM(32'h00000000)
  );
  sg13g2_dfrbpq_1 read_reg (.CLK(clk_core), .D(stored[0]), .RESET_B(core_rst_n), .Q(read_q));
  sg13g2_buf_1 dout_buf (.A(read_q), .X(dout));
endmodule
