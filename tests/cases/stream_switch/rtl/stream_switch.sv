// Stream switch

module stream_switch #(
  parameter int NUM_LANES = 4,
  parameter int LANE_BYTES = 4,
  parameter int NUM_RULES = 8,
  parameter int RX_FIFO_DEPTH = 8,
  parameter int TX_FIFO_DEPTH = 16,
  parameter int REGION_PACKETS = 4,
  parameter int PACKET_COUNT_BITS = 24,
  parameter int BYTE_COUNT_BITS = 32,
  parameter int NUM_SCAN_CHAINS = 16,
  localparam int WORD_BITS = 8 * LANE_BYTES,
  localparam int BYTE_BITS = $clog2(LANE_BYTES),
  localparam int LANE_BITS = NUM_LANES > 1 ? $clog2(NUM_LANES) : 1
) (
  input  logic                           clk_rx,
  input  logic                           clk_core,
  input  logic                           clk_tx,
  input  logic                           rst_rx_n,
  input  logic                           rst_core_n,
  input  logic                           rst_stats_n,
  input  logic                           rst_tx_n,

  input  logic [NUM_LANES-1:0]           rx_valid,
  output logic [NUM_LANES-1:0]           rx_ready,
  input  logic [NUM_LANES*WORD_BITS-1:0] rx_data,
  input  logic [NUM_LANES-1:0]           rx_sop,
  input  logic [NUM_LANES-1:0]           rx_eop,
  input  logic [NUM_LANES*BYTE_BITS-1:0] rx_bytes,

  output logic [NUM_LANES-1:0]           tx_valid,
  input  logic [NUM_LANES-1:0]           tx_ready,
  output logic [NUM_LANES*WORD_BITS-1:0] tx_data,
  output logic [NUM_LANES-1:0]           tx_sop,
  output logic [NUM_LANES-1:0]           tx_eop,
  output logic [NUM_LANES*BYTE_BITS-1:0] tx_bytes,
  output logic [NUM_LANES*LANE_BITS-1:0] tx_source,

  output logic                           stats_phase,

  input  logic                           mgmt_valid,
  output logic                           mgmt_ready,
  input  logic                           mgmt_write,
  input  logic [7:0]                     mgmt_addr,
  input  logic [31:0]                    mgmt_wdata,
  output logic                           mgmt_rvalid,
  output logic [31:0]                    mgmt_rdata,

  input  logic                           test_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_SCAN_CHAINS-1:0]     scan_out,
  input  logic                           tcr_clk,
  input  logic                           tcr_rst_n,
  input  logic                           tcr_di,
  input  logic                           tcr_update,
  output logic                           tcr_do
);

  localparam int RX_ENTRY_BITS = WORD_BITS + BYTE_BITS + 3;
  localparam int TX_ENTRY_BITS = WORD_BITS + BYTE_BITS + 2 + LANE_BITS;
  localparam int KEY_BITS = WORD_BITS + 7;
  localparam int PACKET_BYTES_BITS = $clog2(64 * LANE_BYTES + 1);
  localparam int COUNT_BITS = $clog2(REGION_PACKETS + 1);
  localparam int TX_FREE_BITS = $clog2(TX_FIFO_DEPTH) + 1;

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

  // Clocks. The statistics clock has its own test-clock mux in front of the divider's gate, so that in test mode the
  // test clock reaches the statistics registers through the same gate and tree as clk_core does in functional mode.
  logic rx_clk, core_clk, stats_source_clk, stats_clk, tx_clk;

  pb_clock_mux u_clock_mux_rx (.functional_clk(clk_rx), .test_clk(test_clk), .test_mode(test_mode), .clk(rx_clk));
  pb_clock_mux u_clock_mux_core (.functional_clk(clk_core), .test_clk(test_clk), .test_mode(test_mode), .clk(core_clk));
  pb_clock_mux u_clock_mux_stats (
    .functional_clk(clk_core), .test_clk(test_clk), .test_mode(test_mode), .clk(stats_source_clk)
  );
  pb_clock_mux u_clock_mux_tx (.functional_clk(clk_tx), .test_clk(test_clk), .test_mode(test_mode), .clk(tx_clk));

  // Reset synchronisers. Each is held in reset in test mode with its output released, so that every domain leaves
  // test mode through its reset and never starts from the state that the chains shifted in.
  logic rx_link_request_n, tx_link_request_n, core_request_n;
  logic rx_link_far_n, tx_link_far_n, rx_link_entered, tx_link_entered;
  logic rx_link_sync_n, rx_link_core_sync_n, core_sync_n, tx_link_core_sync_n, tx_link_sync_n;
  logic divider_sync_n, stats_sync_n, stats_link_sync_n, settings_sync;
  // The FIFOs' checks and the link qualifiers of the hand-over registers, banks and regions also read some of these
  // resets at a clock edge
  /* verilator lint_off SYNCASYNCNET */
  logic rx_link_rst_n, rx_link_core_rst_n, core_rst_n, tx_link_core_rst_n, tx_link_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic divider_rst_n, stats_rst_n, stats_link_rst_n, settings_flag, settings_loaded;

  assign rx_link_request_n = rst_rx_n && rst_core_n && !test_mode;
  assign tx_link_request_n = rst_core_n && rst_tx_n && !test_mode;
  assign core_request_n    = rst_core_n && !test_mode;

  // Link resets. The core side of each link is asserted at a core clock edge, and the far side takes its reset from
  // the request flop, so it enters reset first and leaves it only after the core side has entered it.
  ss_link_reset u_link_reset_rx (
    .clk(core_clk), .request_n(rx_link_request_n), .core_request_n(core_request_n), .test_mode(test_mode),
    .far_rst_n(rx_link_far_n), .entered(rx_link_entered), .rst_n(rx_link_core_sync_n)
  );
  ss_link_reset u_link_reset_tx (
    .clk(core_clk), .request_n(tx_link_request_n), .core_request_n(core_request_n), .test_mode(test_mode),
    .far_rst_n(tx_link_far_n), .entered(tx_link_entered), .rst_n(tx_link_core_sync_n)
  );

  pb_sync u_sync_rst_rx_link (
    .clk(rx_clk), .rst_n(rx_link_far_n && !test_mode), .d(1'b1), .q(rx_link_sync_n)
  );
  pb_sync u_sync_rst_tx_link (
    .clk(tx_clk), .rst_n(tx_link_far_n && !test_mode), .d(1'b1), .q(tx_link_sync_n)
  );

  // Keep the core domain in reset until the core side of both links has entered reset, since a short pulse on
  // rst_core_n would otherwise release the regions while the link logic still holds its state from before the reset
  pb_sync u_sync_rst_core (
    .clk(core_clk), .rst_n(core_request_n), .d(rx_link_entered && tx_link_entered), .q(core_sync_n)
  );
  pb_sync u_sync_rst_divider (
    .clk(core_clk), .rst_n(rst_stats_n && !test_mode), .d(1'b1), .q(divider_sync_n)
  );
  pb_sync u_sync_rst_stats (
    .clk(stats_clk), .rst_n(rst_stats_n && !test_mode), .d(1'b1), .q(stats_sync_n)
  );

  // The core side of the statistics link leaves reset only after the statistics domain has
  pb_sync u_sync_rst_stats_link (
    .clk(core_clk), .rst_n(rst_stats_n && !test_mode), .d(stats_sync_n), .q(stats_link_sync_n)
  );

  // The filter uses the settings only while they are loaded and cannot change between two core edges
  pb_sync u_sync_settings (
    .clk(core_clk), .rst_n(core_request_n), .d(settings_loaded), .q(settings_sync)
  );

  assign rx_link_rst_n      = rx_link_sync_n || test_mode;
  assign rx_link_core_rst_n = rx_link_core_sync_n || test_mode;
  assign core_rst_n         = core_sync_n || test_mode;
  assign tx_link_core_rst_n = tx_link_core_sync_n || test_mode;
  assign tx_link_rst_n      = tx_link_sync_n || test_mode;
  assign divider_rst_n      = divider_sync_n || test_mode;
  assign stats_rst_n        = stats_sync_n || test_mode;
  assign stats_link_rst_n   = stats_link_sync_n || test_mode;
  assign settings_flag      = settings_sync || test_mode;

  // Divide clk_core by two. The gate passes the edge after each cycle in which the divider is low, and stays shut
  // while the divider is held in reset, which stops clk_stats during a statistics reset.
  logic divider_q, divider_enable, stats_edge, phase_q;

  always_ff @(posedge core_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) divider_q <= 1'b0;
    else                divider_q <= !divider_q;
  end

  assign divider_enable = divider_rst_n && !divider_q;

  hp_clock_gate u_gate_divider (
    .clk(stats_source_clk), .enable(divider_enable), .test_enable(test_mode), .gated_clk(stats_clk)
  );

  // Mark the core edges that are statistics edges. In test mode every test clock edge is one.
  assign stats_edge = divider_enable || test_mode;

  // Launch the phase on the falling edge, so that it is stable around the rising edge that it marks
  always_ff @(negedge core_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) phase_q <= 1'b0;
    else                phase_q <= stats_edge;
  end

  assign stats_phase = phase_q && !out_hold;

  // Settings
  logic                                 stats_enable;
  logic [NUM_LANES-1:0][LANE_BITS-1:0]  default_output;
  logic [NUM_RULES-1:0][WORD_BITS-1:0]  rule_value, rule_mask;
  logic [NUM_RULES-1:0]                 rule_enable, rule_drop;
  logic [NUM_RULES-1:0][LANE_BITS-1:0]  rule_output;
  logic [NUM_RULES-1:0][NUM_LANES-1:0]  rule_lanes;
  logic [KEY_BITS-1:0]                  key;

  // Region state by input and output
  logic [NUM_LANES-1:0][NUM_LANES-1:0]                 place_free, space_free, commit, discard;
  logic [NUM_LANES-1:0][NUM_LANES-1:0]                 commit_pending, region_write;
  logic [NUM_LANES-1:0][NUM_LANES-1:0][5:0]            write_address;
  logic [NUM_LANES-1:0][NUM_LANES-1:0][COUNT_BITS-1:0] committed;
  logic [NUM_LANES-1:0][NUM_LANES-1:0][5:0]            head_address, head_length, second_address, second_length;
  logic [NUM_LANES-1:0][NUM_LANES-1:0][BYTE_BITS-1:0]  head_bytes, second_bytes;

  // Pairs from the inputs
  logic [NUM_LANES-1:0]                  pair_request, pair_first, pair_single, pair_grant, link_down;
  logic [NUM_LANES-1:0][LANE_BITS-1:0]   pair_output;
  logic [NUM_LANES-1:0][2*WORD_BITS-1:0] pair_data;
  logic [NUM_LANES-1:0][BYTE_BITS-1:0]   commit_bytes;

  // Statistics updates and counter increments
  logic [NUM_LANES-1:0]                        update_valid, update_ready;
  logic [NUM_LANES-1:0][7:0]                   update_bucket;
  logic [NUM_LANES-1:0][PACKET_BYTES_BITS-1:0] update_bytes, count_bytes;
  logic [NUM_LANES-1:0]                        count_accepted, count_filtered, count_fcs_error, count_missed;
  logic [NUM_LANES-1:0][1:0]                   count_framing;
  logic [NUM_LANES-1:0]                        count_sent;

  // Input lanes
  for (genvar i = 0; i < NUM_LANES; i++) begin : gen_input
    logic                     lane_ready, lane_valid, fifo_ready, core_valid, core_ready;
    logic [RX_ENTRY_BITS-1:0] lane_entry, core_entry;

    ss_rx_lane #(
      .LANE_BYTES(LANE_BYTES)
    ) u_rx_lane (
      .clk       (rx_clk),
      .rst_n     (rx_link_rst_n),
      .port_valid(rx_valid[i] && !port_closed),
      .port_ready(lane_ready),
      .port_data (rx_data[WORD_BITS * i +: WORD_BITS]),
      .port_sop  (rx_sop[i]),
      .port_eop  (rx_eop[i]),
      .port_bytes(rx_bytes[BYTE_BITS * i +: BYTE_BITS]),
      .fifo_valid(lane_valid),
      .fifo_ready(fifo_ready),
      .fifo_data (lane_entry)
    );

    assign rx_ready[i] = lane_ready && !port_closed;

    pb_async_fifo #(
      .WIDTH(RX_ENTRY_BITS),
      .DEPTH(RX_FIFO_DEPTH)
    ) u_rx_fifo (
      .write_clk  (rx_clk),
      .write_rst_n(rx_link_rst_n),
      .write_valid(lane_valid),
      .write_ready(fifo_ready),
      .write_data (lane_entry),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_open (),
      .write_free (),
      /* verilator lint_on PINCONNECTEMPTY */
      .read_clk   (core_clk),
      .read_rst_n (rx_link_core_rst_n),
      .read_valid (core_valid),
      .read_ready (core_ready),
      .read_data  (core_entry)
    );

    ss_ingress #(
      .LANE      (i),
      .NUM_LANES (NUM_LANES),
      .LANE_BYTES(LANE_BYTES),
      .NUM_RULES (NUM_RULES)
    ) u_ingress (
      .clk             (core_clk),
      .link_rst_n      (rx_link_core_rst_n),
      .core_rst_n      (core_rst_n),
      .stats_link_rst_n(stats_link_rst_n),
      .stats_edge      (stats_edge),
      .fifo_valid      (core_valid),
      .fifo_ready      (core_ready),
      .fifo_data       (core_entry),
      .settings_flag   (settings_flag),
      .stats_enable    (stats_enable),
      .default_output  (default_output[i]),
      .rule_value      (rule_value),
      .rule_mask       (rule_mask),
      .rule_enable     (rule_enable),
      .rule_drop       (rule_drop),
      .rule_output     (rule_output),
      .rule_lanes      (rule_lanes),
      .key             (key),
      .place_free      (place_free[i]),
      .pair_request    (pair_request[i]),
      .pair_output     (pair_output[i]),
      .pair_data       (pair_data[i]),
      .pair_first      (pair_first[i]),
      .pair_single     (pair_single[i]),
      .pair_grant      (pair_grant[i]),
      .commit          (commit[i]),
      .discard         (discard[i]),
      .commit_bytes    (commit_bytes[i]),
      .commit_pending  (commit_pending[i]),
      .link_down       (link_down[i]),
      .update_valid    (update_valid[i]),
      .update_ready    (update_ready[i]),
      .update_bucket   (update_bucket[i]),
      .update_bytes    (update_bytes[i]),
      .count_accepted  (count_accepted[i]),
      .count_filtered  (count_filtered[i]),
      .count_fcs_error (count_fcs_error[i]),
      .count_framing   (count_framing[i]),
      .count_missed    (count_missed[i])
    );

    // A pair is granted by the bank of its output
    always_comb begin
      pair_grant[i] = 1'b0;
      for (int o = 0; o < NUM_LANES; o++) pair_grant[i] |= region_write[i][o];
    end
  end

  // Output lanes, each with its bank and its region of every input
  for (genvar o = 0; o < NUM_LANES; o++) begin : gen_output
    logic [NUM_LANES-1:0]                  write_request, write_grant;
    logic [NUM_LANES-1:0][5:0]             bank_write_address;
    logic [NUM_LANES-1:0][2*WORD_BITS-1:0] bank_write_data;
    logic [NUM_LANES-1:0][COUNT_BITS-1:0]  region_committed;
    logic [NUM_LANES-1:0][5:0]             region_head_address, region_head_length;
    logic [NUM_LANES-1:0][5:0]             region_second_address, region_second_length;
    logic [NUM_LANES-1:0][BYTE_BITS-1:0]   region_head_bytes, region_second_bytes;
    logic [NUM_LANES-1:0]                  free;

    // A region takes no free from the output's side while that side is in reset, which is asserted at a core clock
    // edge, so the decoded strobe never comes from registers that the reset is clearing
    for (genvar i = 0; i < NUM_LANES; i++) begin : gen_region
      ss_region #(
        .REGION_PACKETS(REGION_PACKETS),
        .LANE_BYTES    (LANE_BYTES)
      ) u_region (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .write         (write_grant[i]),
        .write_first   (pair_first[i]),
        .write_single  (pair_single[i]),
        .commit        (commit[i][o]),
        .commit_bytes  (commit_bytes[i]),
        .discard       (discard[i][o]),
        .commit_pending(commit_pending[i][o]),
        .link_down     (link_down[i]),
        .place_free    (place_free[i][o]),
        .space_free    (space_free[i][o]),
        .write_address (write_address[i][o]),
        .free          (free[i] && tx_link_core_rst_n),
        .committed     (committed[i][o]),
        .head_address  (head_address[i][o]),
        .head_length   (head_length[i][o]),
        .head_bytes    (head_bytes[i][o]),
        .second_address(second_address[i][o]),
        .second_length (second_length[i][o]),
        .second_bytes  (second_bytes[i][o])
      );

      assign write_request[i]         = pair_request[i] && pair_output[i] == LANE_BITS'(o) && space_free[i][o];
      assign region_write[i][o]       = write_grant[i];
      assign bank_write_address[i]    = write_address[i][o];
      assign bank_write_data[i]       = pair_data[i];
      assign region_committed[i]      = committed[i][o];
      assign region_head_address[i]   = head_address[i][o];
      assign region_head_length[i]    = head_length[i][o];
      assign region_head_bytes[i]     = head_bytes[i][o];
      assign region_second_address[i] = second_address[i][o];
      assign region_second_length[i]  = second_length[i][o];
      assign region_second_bytes[i]   = second_bytes[i][o];
    end

    logic                     read_request;
    logic [LANE_BITS-1:0]     read_region;
    logic [5:0]               read_address;
    logic                     read_high;
    logic [WORD_BITS-1:0]     read_data;
    logic [TX_FREE_BITS-1:0]  fifo_free;
    logic                     core_valid, lane_valid, lane_ready, port_valid;
    logic [TX_ENTRY_BITS-1:0] core_entry, lane_entry, port_entry;

    ss_bank #(
      .NUM_LANES (NUM_LANES),
      .LANE_BYTES(LANE_BYTES)
    ) u_bank (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .read_rst_n   (tx_link_core_rst_n),
      .read_request (read_request),
      .read_region  (read_region),
      .read_address (read_address),
      .read_high    (read_high),
      .read_data    (read_data),
      .write_request(write_request),
      .write_address(bank_write_address),
      .write_data   (bank_write_data),
      .write_grant  (write_grant)
    );

    ss_egress #(
      .NUM_LANES     (NUM_LANES),
      .LANE_BYTES    (LANE_BYTES),
      .REGION_PACKETS(REGION_PACKETS),
      .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
    ) u_egress (
      .clk             (core_clk),
      .rst_n           (tx_link_core_rst_n),
      .stats_link_rst_n(stats_link_rst_n),
      .stats_edge      (stats_edge),
      .committed       (region_committed),
      .head_address    (region_head_address),
      .head_length     (region_head_length),
      .head_bytes      (region_head_bytes),
      .second_address  (region_second_address),
      .second_length   (region_second_length),
      .second_bytes    (region_second_bytes),
      .free            (free),
      .read_request    (read_request),
      .read_region     (read_region),
      .read_address    (read_address),
      .read_high       (read_high),
      .read_data       (read_data),
      .fifo_free       (fifo_free),
      .fifo_valid      (core_valid),
      .fifo_data       (core_entry),
      .count_sent      (count_sent[o]),
      .count_bytes     (count_bytes[o])
    );

    pb_async_fifo #(
      .WIDTH(TX_ENTRY_BITS),
      .DEPTH(TX_FIFO_DEPTH)
    ) u_tx_fifo (
      .write_clk  (core_clk),
      .write_rst_n(tx_link_core_rst_n),
      .write_valid(core_valid),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_ready(),
      .write_data (core_entry),
      .write_open (),
      /* verilator lint_on PINCONNECTEMPTY */
      .write_free (fifo_free),
      .read_clk   (tx_clk),
      .read_rst_n (tx_link_rst_n),
      .read_valid (lane_valid),
      .read_ready (lane_ready),
      .read_data  (lane_entry)
    );

    ss_tx_lane #(
      .ENTRY_BITS(TX_ENTRY_BITS)
    ) u_tx_lane (
      .clk       (tx_clk),
      .rst_n     (tx_link_rst_n),
      .fifo_valid(lane_valid),
      .fifo_ready(lane_ready),
      .fifo_data (lane_entry),
      .port_ready(tx_ready[o] && !port_closed),
      .port_valid(port_valid),
      .port_data (port_entry)
    );

    assign tx_valid[o] = port_valid && !port_closed;
    assign {tx_source[LANE_BITS * o +: LANE_BITS], tx_bytes[BYTE_BITS * o +: BYTE_BITS], tx_eop[o], tx_sop[o],
            tx_data[WORD_BITS * o +: WORD_BITS]} = port_entry;
  end

  // Statistics
  logic        select_write, stats_busy, clear_first;
  logic [12:0] select;
  logic [31:0] result;
  logic [NUM_LANES-1:0] overflow, overflow_clear;

  ss_stats #(
    .NUM_LANES (NUM_LANES),
    .LANE_BYTES(LANE_BYTES)
  ) u_stats (
    .core_clk      (core_clk),
    .core_rst_n    (stats_link_rst_n),
    .update_valid  (update_valid),
    .update_ready  (update_ready),
    .update_bucket (update_bucket),
    .update_bytes  (update_bytes),
    .clk           (stats_clk),
    .rst_n         (stats_rst_n),
    .select_write  (select_write),
    .select_data   ({mgmt_wdata[12], mgmt_wdata[9:0]}),
    .select        (select),
    .busy          (stats_busy),
    .result        (result),
    .overflow_clear(overflow_clear),
    .overflow      (overflow),
    .clear_first   (clear_first)
  );

  // Management registers and counters
  logic mgmt_ready_int, mgmt_rvalid_int;

  ss_settings #(
    .NUM_LANES        (NUM_LANES),
    .LANE_BYTES       (LANE_BYTES),
    .NUM_RULES        (NUM_RULES),
    .PACKET_COUNT_BITS(PACKET_COUNT_BITS),
    .BYTE_COUNT_BITS  (BYTE_COUNT_BITS)
  ) u_settings (
    .clk            (stats_clk),
    .rst_n          (stats_rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .mgmt_valid     (mgmt_valid && !port_closed),
    .mgmt_ready     (mgmt_ready_int),
    .mgmt_write     (mgmt_write),
    .mgmt_address   (mgmt_addr),
    .mgmt_write_data(mgmt_wdata),
    .mgmt_read_valid(mgmt_rvalid_int),
    .mgmt_read_data (mgmt_rdata),
    .clear_first    (clear_first),
    .stats_busy     (stats_busy),
    .select         (select),
    .result         (result),
    .overflow       (overflow),
    .select_write   (select_write),
    .overflow_clear (overflow_clear),
    .settings_loaded(settings_loaded),
    .stats_enable   (stats_enable),
    .default_output (default_output),
    .rule_value     (rule_value),
    .rule_mask      (rule_mask),
    .rule_enable    (rule_enable),
    .rule_drop      (rule_drop),
    .rule_output    (rule_output),
    .rule_lanes     (rule_lanes),
    .key_q          (key),
    .count_accepted (count_accepted),
    .count_filtered (count_filtered),
    .count_fcs_error(count_fcs_error),
    .count_framing  (count_framing),
    .count_missed   (count_missed),
    .count_sent     (count_sent),
    .count_bytes    (count_bytes)
  );

  assign mgmt_ready  = mgmt_ready_int && !port_closed;
  assign mgmt_rvalid = mgmt_rvalid_int && !out_hold;

endmodule
