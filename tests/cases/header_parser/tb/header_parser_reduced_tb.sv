// Reduced header parser testbench

module header_parser_reduced_tb;
  localparam int DATA_BYTES = 2;
  localparam int NUM_RULES = 2;
  localparam int NUM_QUEUES = 4;
  localparam int NUM_SCAN_CHAINS = 4;

  wire                            clk, test_clk, tcr_clk, rst_parse_n, rst_class_n, tcr_rst_n;
  wire                            in_valid, in_ready, in_sop, in_eop, in_error, class_phase;
  wire [8*DATA_BYTES-1:0]         in_data;
  wire [$clog2(DATA_BYTES)-1:0]   in_bytes;
  wire                            res_valid, res_ready, res_drop, res_rule_hit;
  wire [31:0]                     res_hash;
  wire [$clog2(NUM_QUEUES)-1:0]   res_queue;
  wire [$clog2(NUM_RULES)-1:0]    res_rule;
  wire [15:0]                     res_flags, res_length, res_vlan, res_source_port, res_destination_port, res_l4_offset;
  wire [7:0]                      res_protocol, res_tos, res_tcp_flags;
  wire                            mgmt_valid, mgmt_ready, mgmt_write, mgmt_rvalid;
  wire [7:0]                      mgmt_addr;
  wire [31:0]                     mgmt_wdata, mgmt_rdata;
  wire [NUM_SCAN_CHAINS-1:0]      scan_in, scan_out;
  wire                            tcr_di, tcr_update, tcr_do;

  header_parser_reduced dut (.*);

  hp_bench #(
    .REDUCED          (1'b1),
    .DATA_BYTES       (DATA_BYTES),
    .NUM_RULES        (NUM_RULES),
    .NUM_QUEUES       (NUM_QUEUES),
    .IPV6             (1'b0),
    .EXTENSION_LIMIT  (2),
    .PACKET_COUNT_BITS(12),
    .BYTE_COUNT_BITS  (20),
    .NUM_SCAN_CHAINS  (NUM_SCAN_CHAINS)
  ) u_bench (.*);
endmodule
