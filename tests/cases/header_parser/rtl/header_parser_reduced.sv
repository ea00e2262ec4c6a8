// Reduced header parser

module header_parser_reduced (
  input  logic        clk,
  input  logic        rst_parse_n,
  input  logic        rst_class_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [0:0]  in_bytes,
  input  logic        in_error,

  output logic        class_phase,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_hash,
  output logic [1:0]  res_queue,
  output logic        res_drop,
  output logic        res_rule_hit,
  output logic [0:0]  res_rule,
  output logic [15:0] res_flags,
  output logic [15:0] res_length,
  output logic [15:0] res_vlan,
  output logic [7:0]  res_protocol,
  output logic [7:0]  res_tos,
  output logic [15:0] res_source_port,
  output logic [15:0] res_destination_port,
  output logic [7:0]  res_tcp_flags,
  output logic [15:0] res_l4_offset,

  input  logic        mgmt_valid,
  output logic        mgmt_ready,
  input  logic        mgmt_write,
  input  logic [7:0]  mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_rvalid,
  output logic [31:0] mgmt_rdata,

  input  logic        test_clk,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        tcr_clk,
  input  logic        tcr_rst_n,
  input  logic        tcr_di,
  input  logic        tcr_update,
  output logic        tcr_do
);

  header_parser #(
    .DATA_BYTES       (2),
    .NUM_RULES        (2),
    .NUM_QUEUES       (4),
    .IPV6             (1'b0),
    .EXTENSION_LIMIT  (2),
    .HASH_STEPS       (16),
    .RECORD_FIFO_DEPTH(2),
    .PACKET_COUNT_BITS(12),
    .BYTE_COUNT_BITS  (20),
    .NUM_SCAN_CHAINS  (4)
  ) u_header_parser (.*);

endmodule
