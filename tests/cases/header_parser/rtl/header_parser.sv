// Packet header parser and classifier

module header_parser
  import hp_pkg::*;
#(
  parameter int DATA_BYTES = 4,
  parameter int NUM_RULES = 8,
  parameter int NUM_QUEUES = 8,
  parameter bit IPV6 = 1'b1,
  parameter int EXTENSION_LIMIT = 3,
  parameter int HASH_STEPS = 8,
  parameter int RECORD_FIFO_DEPTH = 2,
  parameter int PACKET_COUNT_BITS = 24,
  parameter int BYTE_COUNT_BITS = 40,
  parameter int NUM_SCAN_CHAINS = 12,
  localparam int BYTE_BITS = $clog2(DATA_BYTES),
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES),
  localparam int RULE_BITS = NUM_RULES > 1 ? $clog2(NUM_RULES) : 1
) (
  input  logic                       clk,
  input  logic                       rst_parse_n,
  input  logic                       rst_class_n,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [8*DATA_BYTES-1:0]    in_data,
  input  logic                       in_sop,
  input  logic                       in_eop,
  input  logic [BYTE_BITS-1:0]       in_bytes,
  input  logic                       in_error,

  output logic                       class_phase,

  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [31:0]                res_hash,
  output logic [QUEUE_BITS-1:0]      res_queue,
  output logic                       res_drop,
  output logic                       res_rule_hit,
  output logic [RULE_BITS-1:0]       res_rule,
  output logic [15:0]                res_flags,
  output logic [15:0]                res_length,
  output logic [15:0]                res_vlan,
  output logic [7:0]                 res_protocol,
  output logic [7:0]                 res_tos,
  output logic [15:0]                res_source_port,
  output logic [15:0]                res_destination_port,
  output logic [7:0]                 res_tcp_flags,
  output logic [15:0]                res_l4_offset,

  input  logic                       mgmt_valid,
  output logic                       mgmt_ready,
  input  logic                       mgmt_write,
  input  logic [7:0]                 mgmt_addr,
  input  logic [31:0]                mgmt_wdata,
  output logic                       mgmt_rvalid,
  output logic [31:0]                mgmt_rdata,

  input  logic                       test_clk,
  input  logic [NUM_SCAN_CHAINS-1:0] scan_in,
  output logic [NUM_SCAN_CHAINS-1:0] scan_out,
  input  logic                       tcr_clk,
  input  logic                       tcr_rst_n,
  input  logic                       tcr_di,
  input  logic                       tcr_update,
  output logic                       tcr_do
);

  // Test control
  (* keep *) logic scan_enable;
  logic test_mode, in_hold, out_hold, port_closed;

  pb_tcr u_tcr (
    .tcr_clk   (tcr_clk),
    .tcr_rst_n (tcr_rst_n),
    .tcr_di    (tcr_di),
    .tcr_update(tcr_update),
    .tcr_do    (tcr_do),
    .scan_en   (scan_enable),
    .test_mode (test_mode),
    .in_hold   (in_hold),
    .out_hold  (out_hold)
  );

  assign scan_out    = '0;
  assign port_closed = in_hold || out_hold;

  // Parse clock, and the divided clock made from it. A class reset holds the divider, which stops the
  // divided clock until the reset has passed a synchroniser on the parse clock.
  logic parse_clk, class_source_clk, class_clk, divider_sync_n, divider_rst_n, divider_q, divider_enable, phase_q;

  pb_clock_mux u_clock_mux_parse (.functional_clk(clk), .test_clk(test_clk), .test_mode(test_mode), .clk(parse_clk));

  pb_sync u_sync_rst_divider (.clk(parse_clk), .rst_n(rst_class_n), .d(1'b1), .q(divider_sync_n));

  assign divider_rst_n = divider_sync_n || test_mode;

  always_ff @(posedge parse_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) divider_q <= 1'b0;
    else                divider_q <= !divider_q;
  end

  // Pass every second pulse of clk, so that the divided clock stays a gated branch of clk's tree and the tree
  // builder balances the two. The gate opens for the edge after each cycle in which the divider is low, and
  // stays shut while the divider is held in reset. The class clock's own test-clock mux sits before the gate,
  // so that in test mode the test clock reaches the class registers through the same gate and tree as clk
  // does in functional mode, and the two domains stay balanced in shift mode too.
  assign divider_enable = divider_rst_n && !divider_q;

  pb_clock_mux u_clock_mux_class (.functional_clk(clk), .test_clk(test_clk), .test_mode(test_mode), .clk(class_source_clk));

  hp_clock_gate u_gate_divider (.clk(class_source_clk), .enable(divider_enable), .test_enable(test_mode), .gated_clk(class_clk));

  // Tell the neighbours which parse-clock edges are divided-clock edges. The phase is launched on the
  // falling edge so that it is centred on the rising edge that it marks.
  always_ff @(negedge parse_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) phase_q <= 1'b0;
    else                phase_q <= !divider_q;
  end

  assign class_phase = phase_q && !out_hold;

  // Resets: the link reset clears both sides of the record FIFO, and the parser with its write side
  logic link_raw_n, parse_link_sync_n, class_sync_n, class_link_sync_n;
  logic parse_link_rst_n, class_rst_n, class_link_rst_n;

  assign link_raw_n = rst_parse_n && rst_class_n;

  pb_sync u_sync_rst_parse_link (.clk(parse_clk), .rst_n(link_raw_n), .d(1'b1), .q(parse_link_sync_n));
  pb_sync u_sync_rst_class (.clk(class_clk), .rst_n(rst_class_n), .d(1'b1), .q(class_sync_n));
  pb_sync u_sync_rst_class_link (.clk(class_clk), .rst_n(link_raw_n), .d(1'b1), .q(class_link_sync_n));

  // Hold every functional reset inactive in test mode
  assign parse_link_rst_n = parse_link_sync_n || test_mode;
  assign class_rst_n      = class_sync_n || test_mode;
  assign class_link_rst_n = class_link_sync_n || test_mode;

  // Parser
  logic    parse_ready, record_valid, record_ready;
  record_t record;

  hp_parser #(
    .DATA_BYTES     (DATA_BYTES),
    .IPV6           (IPV6),
    .EXTENSION_LIMIT(EXTENSION_LIMIT)
  ) u_parser (
    .clk         (parse_clk),
    .rst_n       (parse_link_rst_n),
    .port_valid  (in_valid && !port_closed),
    .port_ready  (parse_ready),
    .port_data   (in_data),
    .port_sop    (in_sop),
    .port_eop    (in_eop),
    .port_bytes  (in_bytes),
    .port_error  (in_error && !port_closed),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record      (record)
  );

  assign in_ready = parse_ready && !out_hold;

  // Parse clock to divided clock
  logic    head_valid, head_ready;
  record_t head;

  hp_record_fifo #(
    .WIDTH($bits(record_t)),
    .DEPTH(RECORD_FIFO_DEPTH)
  ) u_record_fifo (
    .write_clk  (parse_clk),
    .write_rst_n(parse_link_rst_n),
    .write_valid(record_valid),
    .write_ready(record_ready),
    .write_data (record),
    .read_clk   (class_clk),
    .read_rst_n (class_link_rst_n),
    .read_valid (head_valid),
    .read_ready (head_ready),
    .read_data  (head)
  );

  // Classifier
  logic result_valid, mgmt_ready_int, mgmt_rvalid_int;

  hp_classifier #(
    .NUM_RULES        (NUM_RULES),
    .NUM_QUEUES       (NUM_QUEUES),
    .HASH_STEPS       (HASH_STEPS),
    .PACKET_COUNT_BITS(PACKET_COUNT_BITS),
    .BYTE_COUNT_BITS  (BYTE_COUNT_BITS)
  ) u_classifier (
    .clk                    (class_clk),
    .rst_n                  (class_rst_n),
    .link_rst_n             (class_link_rst_n),
    .scan_enable            (scan_enable),
    .head_valid             (head_valid),
    .head_ready             (head_ready),
    .head                   (head),
    .result_valid           (result_valid),
    .result_ready           (res_ready && !port_closed),
    .result_hash            (res_hash),
    .result_queue           (res_queue),
    .result_drop            (res_drop),
    .result_rule_hit        (res_rule_hit),
    .result_rule            (res_rule),
    .result_flags           (res_flags),
    .result_length          (res_length),
    .result_vlan            (res_vlan),
    .result_protocol        (res_protocol),
    .result_tos             (res_tos),
    .result_source_port     (res_source_port),
    .result_destination_port(res_destination_port),
    .result_tcp_flags       (res_tcp_flags),
    .result_l4_offset       (res_l4_offset),
    .mgmt_valid             (mgmt_valid && !port_closed),
    .mgmt_ready             (mgmt_ready_int),
    .mgmt_write             (mgmt_write),
    .mgmt_address           (mgmt_addr),
    .mgmt_write_data        (mgmt_wdata),
    .mgmt_read_valid        (mgmt_rvalid_int),
    .mgmt_read_data         (mgmt_rdata)
  );

  assign res_valid   = result_valid && !out_hold;
  assign mgmt_ready  = mgmt_ready_int && !out_hold;
  assign mgmt_rvalid = mgmt_rvalid_int && !out_hold;

endmodule
