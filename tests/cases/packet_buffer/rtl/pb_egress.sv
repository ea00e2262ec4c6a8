// Egress port and output scheduler

module pb_egress #(
  parameter int DATA_WIDTH = 64,
  parameter int NUM_QUEUES = 8,
  parameter int MAX_OUTSTANDING = 2,
  parameter int DEFAULT_QUANTUM = 256,
  parameter int DEFAULT_STRICT_MASK = 1,
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES),
  localparam int BYTES = DATA_WIDTH / 8,
  localparam int BYTE_BITS = $clog2(BYTES),
  localparam int WORD_WIDTH = DATA_WIDTH + BYTE_BITS + QUEUE_BITS + 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_rst_n,

  input  logic [NUM_QUEUES-1:0] queue_ready,

  output logic                  request_valid,
  input  logic                  request_ready,
  output logic [QUEUE_BITS-1:0] request_queue,

  input  logic                  response_valid,
  output logic                  response_ready,
  input  logic [WORD_WIDTH-1:0] response_word,

  output logic                  port_valid,
  input  logic                  port_ready,
  output logic [DATA_WIDTH-1:0] port_data,
  output logic                  port_sop,
  output logic                  port_eop,
  output logic [BYTE_BITS-1:0]  port_bytes,
  output logic                  port_abort,
  output logic                  port_frame,
  output logic [QUEUE_BITS-1:0] port_frame_queue,
  input  logic                  out_hold,

  input  logic                  mgmt_valid,
  output logic                  mgmt_ready,
  input  logic                  mgmt_write,
  input  logic [7:0]            mgmt_address,
  input  logic [31:0]           mgmt_write_data,
  output logic                  mgmt_read_valid,
  output logic [31:0]           mgmt_read_data
);

  localparam int QUANTUM_BITS = 12;
  localparam int DEFICIT_BITS = 16;
  localparam int COUNT_BITS = $clog2(MAX_OUTSTANDING + 1);

  // Register map (word addresses)
  localparam logic [7:0] ADDRESS_STRICT  = 8'h00;
  localparam logic [7:0] ADDRESS_PAUSE   = 8'h01;
  localparam logic [7:0] ADDRESS_ABORTS  = 8'h02;
  localparam logic [7:0] ADDRESS_QUANTUM = 8'h10;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h20;
  localparam logic [7:0] ADDRESS_OCTETS  = 8'h30;

  // Response word fields
  logic [DATA_WIDTH-1:0] response_data;
  logic                  response_null, response_sop, response_eop;
  logic [BYTE_BITS-1:0]  response_bytes;
  logic [QUEUE_BITS-1:0] response_queue;

  assign {response_null, response_queue, response_bytes, response_eop, response_sop, response_data} = response_word;

  // Synchronise queue state and link state
  logic [NUM_QUEUES-1:0] queue_ready_sync;
  logic                  link_up;

  pb_sync #(.WIDTH(NUM_QUEUES)) u_sync_queue_ready (
    .clk(clk), .rst_n(link_rst_n), .d(queue_ready), .q(queue_ready_sync)
  );

  pb_sync #(.WIDTH(1)) u_sync_link_state (
    .clk(clk), .rst_n(rst_n), .d(link_rst_n), .q(link_up)
  );

  // Management registers
  logic [NUM_QUEUES-1:0]   strict_mask, pause_mask;
  logic [QUANTUM_BITS-1:0] quantum [NUM_QUEUES];
  logic [31:0]             sent_packets [NUM_QUEUES];
  logic [31:0]             sent_octets [NUM_QUEUES];
  logic [31:0]             aborts;

  // Output register
  logic                  out_valid, out_sop, out_eop, out_abort;
  logic [DATA_WIDTH-1:0] out_data;
  logic [BYTE_BITS-1:0]  out_bytes;
  logic [QUEUE_BITS-1:0] out_queue;
  logic [15:0]           out_octets;
  logic                  in_packet;
  logic [QUEUE_BITS-1:0] packet_queue;
  logic [15:0]           packet_octets;
  logic                  frame_q;
  logic [QUEUE_BITS-1:0] frame_queue_q;

  logic transfer, slot, abort_needed, orphan, load_word, load_abort, drop_null;
  logic [15:0] word_octets, out_octets_next;

  assign port_valid = out_valid && !out_hold;
  assign transfer   = port_valid && port_ready;
  assign slot       = !out_valid || transfer;

  assign abort_needed = in_packet && (!link_up || (response_valid && !response_null && response_sop));
  assign orphan       = response_valid && !response_null && !response_sop && !in_packet;
  assign drop_null    = response_valid && response_null;
  assign load_abort   = slot && abort_needed;
  assign load_word    = slot && !abort_needed && response_valid && !response_null && !orphan;

  assign response_ready = drop_null || orphan || load_word;
  assign word_octets     = (response_eop && response_bytes != '0) ? 16'(response_bytes) : 16'(BYTES);
  assign out_octets_next = (response_sop ? 16'd0 : packet_octets) + word_octets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_sop       <= 1'b0;
      out_eop       <= 1'b0;
      out_abort     <= 1'b0;
      out_data      <= '0;
      out_bytes     <= '0;
      out_queue     <= '0;
      out_octets    <= '0;
      in_packet     <= 1'b0;
      packet_queue  <= '0;
      packet_octets <= '0;
    end else if (load_abort) begin
      out_valid     <= 1'b1;
      out_sop       <= 1'b0;
      out_eop       <= 1'b1;
      out_abort     <= 1'b1;
      out_data      <= '0;
      out_bytes     <= '0;
      out_queue     <= packet_queue;
      in_packet     <= 1'b0;
      packet_octets <= '0;
    end else if (load_word) begin
      out_valid     <= 1'b1;
      out_sop       <= response_sop;
      out_eop       <= response_eop;
      out_abort     <= 1'b0;
      out_data      <= response_data;
      out_bytes     <= response_bytes;
      out_queue     <= response_queue;
      out_octets    <= out_octets_next;
      in_packet     <= !response_eop;
      packet_queue  <= response_queue;
      packet_octets <= response_eop ? 16'd0 : out_octets_next;
    end else if (transfer) begin
      out_valid     <= 1'b0;
    end
  end

  assign port_data  = out_data;
  assign port_sop   = out_sop;
  assign port_eop   = out_eop;
  assign port_bytes = out_bytes;
  assign port_abort = out_abort;

  // Launch the frame strobe on the falling edge to give the receiver half a cycle of hold margin
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q       <= 1'b0;
      frame_queue_q <= '0;
    end else begin
      frame_q       <= in_packet || out_valid;
      frame_queue_q <= out_valid ? out_queue : packet_queue;
    end
  end

  assign port_frame       = frame_q && !out_hold;
  assign port_frame_queue = frame_queue_q;

  // Scheduler: strict priority first, then deficit round robin. Requests run ahead of the debit, so a
  // queue can overdraw its deficit by up to MAX_OUTSTANDING - 1 packets.
  logic [NUM_QUEUES-1:0]   eligible, strict_candidates;
  logic [COUNT_BITS-1:0]   outstanding_count;
  logic [QUEUE_BITS-1:0]   round_robin, next_queue, strict_pick;
  logic signed [DEFICIT_BITS-1:0] deficit [NUM_QUEUES];
  logic                    can_issue, round_robin_ok, issue_strict, issue_round_robin, advance;
  logic                    debit, last_word_held;
  logic [1:0]              retire;
  logic [QUEUE_BITS-1:0]   retire_queue;

  assign eligible          = queue_ready_sync & ~pause_mask;
  assign strict_candidates = eligible & strict_mask;
  assign can_issue         = request_ready && outstanding_count - COUNT_BITS'(retire) < COUNT_BITS'(MAX_OUTSTANDING);
  assign round_robin_ok    = eligible[round_robin] && !strict_mask[round_robin] && deficit[round_robin] > 0;
  assign issue_strict      = can_issue && strict_candidates != '0;
  assign issue_round_robin = can_issue && !issue_strict && round_robin_ok;
  assign advance           = !round_robin_ok;
  assign next_queue        = round_robin + 1'b1;

  always_comb begin
    strict_pick = '0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) if (strict_candidates[q]) strict_pick = QUEUE_BITS'(q);
  end

  assign request_valid = issue_strict || issue_round_robin;
  assign request_queue = issue_strict ? strict_pick : round_robin;

  // A request retires at its empty answer or when its last word leaves the output register. Until then
  // an egress reset loses its packet, so it must still hold its place among the outstanding requests.
  // The flag is on the link reset, so that a packet ending after a core reset retires nothing.
  // A request may issue at the retiring edge, since the retired packet has then left the port.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)                 last_word_held <= 1'b0;
    else if (load_word)              last_word_held <= response_eop;
    else if (load_abort || transfer) last_word_held <= 1'b0;
  end

  assign retire       = 2'(drop_null) + 2'(transfer && last_word_held);
  assign retire_queue = response_queue;
  assign debit        = load_word && response_eop;

  // Credit the next queue on arrival, clear an emptied queue, debit each packet at its last word
  logic signed [DEFICIT_BITS-1:0] deficit_next [NUM_QUEUES];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      deficit_next[q] = deficit[q];
      if (advance && QUEUE_BITS'(q) == round_robin && !queue_ready_sync[q])
        deficit_next[q] = '0;
      if (advance && QUEUE_BITS'(q) == next_queue && eligible[q] && !strict_mask[q] && deficit[q] <= 0)
        deficit_next[q] = deficit_next[q] + DEFICIT_BITS'(quantum[q]);
      if (debit && QUEUE_BITS'(q) == retire_queue && !strict_mask[q])
        deficit_next[q] = deficit_next[q] - DEFICIT_BITS'(out_octets_next);
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      outstanding_count <= '0;
      round_robin       <= '0;
      for (int q = 0; q < NUM_QUEUES; q++) deficit[q] <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) deficit[q] <= deficit_next[q];
      if (advance) round_robin <= next_queue;
      outstanding_count <= outstanding_count + COUNT_BITS'(request_valid) - COUNT_BITS'(retire);
    end
  end

  // Management port and counters
  logic        accept;
  logic        alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else        alive <= 1'b1;
  end

  assign mgmt_ready = alive && !out_hold;
  assign accept     = mgmt_valid && mgmt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strict_mask     <= NUM_QUEUES'(DEFAULT_STRICT_MASK);
      pause_mask      <= '0;
      aborts          <= '0;
      mgmt_read_valid <= 1'b0;
      mgmt_read_data  <= '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        quantum[q]      <= QUANTUM_BITS'(DEFAULT_QUANTUM);
        sent_packets[q] <= '0;
        sent_octets[q]  <= '0;
      end
    end else begin
      if (transfer && out_eop && out_abort) aborts <= aborts + 1'b1;
      if (transfer && out_eop && !out_abort) begin
        sent_packets[out_queue] <= sent_packets[out_queue] + 1'b1;
        sent_octets[out_queue]  <= sent_octets[out_queue] + 32'(out_octets);
      end

      if (accept && mgmt_write) begin
        if (mgmt_address == ADDRESS_STRICT) strict_mask <= mgmt_write_data[NUM_QUEUES-1:0];
        if (mgmt_address == ADDRESS_PAUSE)  pause_mask  <= mgmt_write_data[NUM_QUEUES-1:0];
        for (int q = 0; q < NUM_QUEUES; q++)
          if (mgmt_address == ADDRESS_QUANTUM + 8'(q)) quantum[q] <= mgmt_write_data[QUANTUM_BITS-1:0];
      end

      mgmt_read_valid <= accept && !mgmt_write;
      if (accept && !mgmt_write) begin
        mgmt_read_data <= '0;
        if (mgmt_address == ADDRESS_STRICT) mgmt_read_data <= 32'(strict_mask);
        if (mgmt_address == ADDRESS_PAUSE)  mgmt_read_data <= 32'(pause_mask);
        if (mgmt_address == ADDRESS_ABORTS) mgmt_read_data <= aborts;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (mgmt_address == ADDRESS_QUANTUM + 8'(q)) mgmt_read_data <= 32'(quantum[q]);
          if (mgmt_address == ADDRESS_PACKETS + 8'(q)) mgmt_read_data <= sent_packets[q];
          if (mgmt_address == ADDRESS_OCTETS + 8'(q))  mgmt_read_data <= sent_octets[q];
        end
      end
    end
  end

endmodule
