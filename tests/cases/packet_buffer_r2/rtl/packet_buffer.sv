// Packet buffer with output scheduler

module packet_buffer #(
  parameter int DATA_WIDTH = 128,
  parameter int NUM_BANKS = 1,
  parameter int QUEUES_PER_BANK = 9,
  parameter int QUEUES_PER_DESCRIPTOR_RAM = 2,
  parameter int MAX_PACKET_WORDS = 16,
  parameter int FIFO_DEPTH = 16,
  parameter int REQUEST_FIFO_DEPTH = 4,
  parameter int MAX_OUTSTANDING = 2,
  parameter int DEFAULT_QUANTUM = 256,
  parameter int DEFAULT_STRICT_MASK = 1,
  parameter int NUM_SCAN_CHAINS = 16,
  localparam int NUM_QUEUES = NUM_BANKS * QUEUES_PER_BANK,
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES),
  localparam int BYTE_BITS = $clog2(DATA_WIDTH / 8)
) (
  input  logic                       clk_ing,
  input  logic                       rst_ing_n,
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       clk_tx,
  input  logic                       rst_tx_n,

  input  logic                       ing_valid,
  output logic                       ing_ready,
  input  logic [DATA_WIDTH-1:0]      ing_data,
  input  logic                       ing_sop,
  input  logic                       ing_eop,
  input  logic [BYTE_BITS-1:0]       ing_bytes,
  input  logic [QUEUE_BITS-1:0]      ing_queue,
  input  logic                       ing_error,

  output logic                       tx_valid,
  input  logic                       tx_ready,
  output logic [DATA_WIDTH-1:0]      tx_data,
  output logic                       tx_sop,
  output logic                       tx_eop,
  output logic [BYTE_BITS-1:0]       tx_bytes,
  output logic                       tx_abort,
  output logic                       tx_frame,
  output logic [QUEUE_BITS-1:0]      tx_frame_queue,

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

  localparam int WORD_WIDTH = DATA_WIDTH + BYTE_BITS + QUEUE_BITS + 3;
  localparam int FREE_BITS = $clog2(FIFO_DEPTH) + 1;

  // Test control
  (* keep *) logic scan_enable;
  logic test_mode, in_hold, out_hold;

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

  assign scan_out = '0;

  // Clocks
  logic ing_clk, core_clk, tx_clk;

  pb_clock_mux u_clock_mux_ing  (.functional_clk(clk_ing),  .test_clk(test_clk), .test_mode(test_mode), .clk(ing_clk));
  pb_clock_mux u_clock_mux_core (.functional_clk(clk_core), .test_clk(test_clk), .test_mode(test_mode), .clk(core_clk));
  pb_clock_mux u_clock_mux_tx   (.functional_clk(clk_tx),   .test_clk(test_clk), .test_mode(test_mode), .clk(tx_clk));

  // Resets: a link reset clears both sides of the FIFOs between two domains
  logic ing_link_raw_n, tx_link_raw_n;
  logic ing_link_sync_n, core_sync_n, core_ing_link_sync_n, core_tx_link_sync_n, tx_sync_n, tx_link_sync_n;
  logic ing_link_rst_n, core_rst_n, core_ing_link_rst_n, core_tx_link_rst_n, tx_rst_n, tx_link_rst_n;

  assign ing_link_raw_n = rst_ing_n && rst_core_n;
  assign tx_link_raw_n  = rst_core_n && rst_tx_n;

  pb_sync u_sync_rst_ing_link (.clk(ing_clk), .rst_n(ing_link_raw_n), .d(1'b1), .q(ing_link_sync_n));
  pb_sync u_sync_rst_core (.clk(core_clk), .rst_n(rst_core_n), .d(1'b1), .q(core_sync_n));
  pb_sync u_sync_rst_core_ing_link (.clk(core_clk), .rst_n(ing_link_raw_n), .d(1'b1), .q(core_ing_link_sync_n));
  pb_sync u_sync_rst_core_tx_link (.clk(core_clk), .rst_n(tx_link_raw_n), .d(1'b1), .q(core_tx_link_sync_n));
  pb_sync u_sync_rst_tx (.clk(tx_clk), .rst_n(rst_tx_n), .d(1'b1), .q(tx_sync_n));
  pb_sync u_sync_rst_tx_link (.clk(tx_clk), .rst_n(tx_link_raw_n), .d(1'b1), .q(tx_link_sync_n));

  // Hold every functional reset inactive in test mode
  assign ing_link_rst_n      = ing_link_sync_n || test_mode;
  assign core_rst_n          = core_sync_n || test_mode;
  assign core_ing_link_rst_n = core_ing_link_sync_n || test_mode;
  assign core_tx_link_rst_n  = core_tx_link_sync_n || test_mode;
  assign tx_rst_n            = tx_sync_n || test_mode;
  assign tx_link_rst_n       = tx_link_sync_n || test_mode;

  // Ingress
  logic                  ing_ready_int, ing_fifo_valid, ing_fifo_ready, ing_fifo_open;
  logic [WORD_WIDTH-1:0] ing_fifo_word;

  pb_ingress #(
    .DATA_WIDTH(DATA_WIDTH),
    .QUEUE_BITS(QUEUE_BITS)
  ) u_ingress (
    .clk       (ing_clk),
    .rst_n     (ing_link_rst_n),
    .port_valid(ing_valid && !in_hold),
    .port_ready(ing_ready_int),
    .port_data (ing_data),
    .port_sop  (ing_sop),
    .port_eop  (ing_eop),
    .port_bytes(ing_bytes),
    .port_queue(ing_queue),
    .port_error(ing_error && !in_hold),
    .fifo_valid(ing_fifo_valid),
    .fifo_ready(ing_fifo_ready),
    .fifo_open (ing_fifo_open),
    .fifo_word (ing_fifo_word)
  );

  assign ing_ready = ing_ready_int && !out_hold;

  // Ingress to core
  logic                  core_in_valid, core_in_ready;
  logic [WORD_WIDTH-1:0] core_in_word;

  pb_async_fifo #(
    .WIDTH(WORD_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_ingress_fifo (
    .write_clk  (ing_clk),
    .write_rst_n(ing_link_rst_n),
    .write_valid(ing_fifo_valid),
    .write_ready(ing_fifo_ready),
    .write_data (ing_fifo_word),
    .write_open (ing_fifo_open),
    .write_free (),
    .read_clk   (core_clk),
    .read_rst_n (core_ing_link_rst_n),
    .read_valid (core_in_valid),
    .read_ready (core_in_ready),
    .read_data  (core_in_word)
  );

  // Transmit requests to core
  logic                  tx_request_valid, tx_request_ready;
  logic [QUEUE_BITS-1:0] tx_request_queue;
  logic                  core_request_valid, core_request_ready;
  logic [QUEUE_BITS-1:0] core_request_queue;

  pb_async_fifo #(
    .WIDTH(QUEUE_BITS),
    .DEPTH(REQUEST_FIFO_DEPTH)
  ) u_request_fifo (
    .write_clk  (tx_clk),
    .write_rst_n(tx_link_rst_n),
    .write_valid(tx_request_valid),
    .write_ready(tx_request_ready),
    .write_data (tx_request_queue),
    .write_open (),
    .write_free (),
    .read_clk   (core_clk),
    .read_rst_n (core_tx_link_rst_n),
    .read_valid (core_request_valid),
    .read_ready (core_request_ready),
    .read_data  (core_request_queue)
  );

  // Core
  logic                  core_out_valid;
  logic [WORD_WIDTH-1:0] core_out_word;
  logic [FREE_BITS-1:0]  core_out_free;
  logic [NUM_QUEUES-1:0] queue_ready;

  pb_core #(
    .DATA_WIDTH               (DATA_WIDTH),
    .NUM_BANKS                (NUM_BANKS),
    .QUEUES_PER_BANK          (QUEUES_PER_BANK),
    .QUEUES_PER_DESCRIPTOR_RAM(QUEUES_PER_DESCRIPTOR_RAM),
    .MAX_PACKET_WORDS         (MAX_PACKET_WORDS),
    .FIFO_DEPTH               (FIFO_DEPTH)
  ) u_core (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .ingress_link_rst_n (core_ing_link_rst_n),
    .transmit_link_rst_n(core_tx_link_rst_n),
    .in_valid           (core_in_valid),
    .in_ready           (core_in_ready),
    .in_word            (core_in_word),
    .request_valid      (core_request_valid),
    .request_ready      (core_request_ready),
    .request_queue      (core_request_queue),
    .out_valid          (core_out_valid),
    .out_word           (core_out_word),
    .out_free           (core_out_free),
    .queue_ready        (queue_ready)
  );

  // Core to transmit
  logic                  tx_response_valid, tx_response_ready;
  logic [WORD_WIDTH-1:0] tx_response_word;

  pb_async_fifo #(
    .WIDTH(WORD_WIDTH),
    .DEPTH(FIFO_DEPTH)
  ) u_transmit_fifo (
    .write_clk  (core_clk),
    .write_rst_n(core_tx_link_rst_n),
    .write_valid(core_out_valid),
    .write_ready(),
    .write_data (core_out_word),
    .write_open (),
    .write_free (core_out_free),
    .read_clk   (tx_clk),
    .read_rst_n (tx_link_rst_n),
    .read_valid (tx_response_valid),
    .read_ready (tx_response_ready),
    .read_data  (tx_response_word)
  );

  // Transmit
  logic mgmt_rvalid_int;

  pb_transmit #(
    .DATA_WIDTH         (DATA_WIDTH),
    .NUM_QUEUES         (NUM_QUEUES),
    .MAX_OUTSTANDING    (MAX_OUTSTANDING),
    .DEFAULT_QUANTUM    (DEFAULT_QUANTUM),
    .DEFAULT_STRICT_MASK(DEFAULT_STRICT_MASK)
  ) u_transmit (
    .clk             (tx_clk),
    .rst_n           (tx_rst_n),
    .link_rst_n      (tx_link_rst_n),
    .queue_ready     (queue_ready),
    .request_valid   (tx_request_valid),
    .request_ready   (tx_request_ready),
    .request_queue   (tx_request_queue),
    .response_valid  (tx_response_valid),
    .response_ready  (tx_response_ready),
    .response_word   (tx_response_word),
    .port_valid      (tx_valid),
    .port_ready      (tx_ready && !in_hold),
    .port_data       (tx_data),
    .port_sop        (tx_sop),
    .port_eop        (tx_eop),
    .port_bytes      (tx_bytes),
    .port_abort      (tx_abort),
    .port_frame      (tx_frame),
    .port_frame_queue(tx_frame_queue),
    .out_hold        (out_hold),
    .mgmt_valid      (mgmt_valid && !in_hold),
    .mgmt_ready      (mgmt_ready),
    .mgmt_write      (mgmt_write),
    .mgmt_address    (mgmt_addr),
    .mgmt_write_data (mgmt_wdata),
    .mgmt_read_valid (mgmt_rvalid_int),
    .mgmt_read_data  (mgmt_rdata)
  );

  assign mgmt_rvalid = mgmt_rvalid_int && !out_hold;

endmodule
