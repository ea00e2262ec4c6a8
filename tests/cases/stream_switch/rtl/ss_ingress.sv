// Core side of an input lane

module ss_ingress #(
  parameter int LANE = 0,
  parameter int NUM_LANES = 4,
  parameter int LANE_BYTES = 4,
  parameter int NUM_RULES = 8,
  localparam int WORD_BITS = 8 * LANE_BYTES,
  localparam int BYTE_BITS = $clog2(LANE_BYTES),
  localparam int LANE_BITS = NUM_LANES > 1 ? $clog2(NUM_LANES) : 1,
  localparam int ENTRY_BITS = WORD_BITS + BYTE_BITS + 3,
  localparam int KEY_BITS = WORD_BITS + 7,
  localparam int PACKET_BYTES_BITS = $clog2(64 * LANE_BYTES + 1)
) (
  input  logic                                clk,
  input  logic                                link_rst_n,
  input  logic                                core_rst_n,
  input  logic                                stats_link_rst_n,
  input  logic                                stats_edge,

  input  logic                                fifo_valid,
  output logic                                fifo_ready,
  input  logic [ENTRY_BITS-1:0]               fifo_data,

  input  logic                                settings_flag,
  input  logic                                stats_enable,
  input  logic [LANE_BITS-1:0]                default_output,
  input  logic [NUM_RULES-1:0][WORD_BITS-1:0] rule_value,
  input  logic [NUM_RULES-1:0][WORD_BITS-1:0] rule_mask,
  input  logic [NUM_RULES-1:0]                rule_enable,
  input  logic [NUM_RULES-1:0]                rule_drop,
  input  logic [NUM_RULES-1:0][LANE_BITS-1:0] rule_output,
  input  logic [NUM_RULES-1:0][NUM_LANES-1:0] rule_lanes,
  input  logic [KEY_BITS-1:0]                 key,

  input  logic [NUM_LANES-1:0]                place_free,
  output logic                                pair_request,
  output logic [LANE_BITS-1:0]                pair_output,
  output logic [2*WORD_BITS-1:0]              pair_data,
  output logic                                pair_first,
  output logic                                pair_single,
  input  logic                                pair_grant,
  output logic [NUM_LANES-1:0]                commit,
  output logic [NUM_LANES-1:0]                discard,
  output logic [BYTE_BITS-1:0]                commit_bytes,
  output logic [NUM_LANES-1:0]                commit_pending,
  output logic                                link_down,

  output logic                                update_valid,
  input  logic                                update_ready,
  output logic [7:0]                          update_bucket,
  output logic [PACKET_BYTES_BITS-1:0]        update_bytes,

  output logic                                count_accepted,
  output logic                                count_filtered,
  output logic                                count_fcs_error,
  output logic [1:0]                          count_framing,
  output logic                                count_missed
);

  // Word register
  logic                 word_valid, word_move, word_sop, word_eop, word_fcs_error;
  logic [WORD_BITS-1:0] word_data;
  logic [BYTE_BITS-1:0] word_bytes;

  assign fifo_ready = !word_valid || word_move;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      word_valid     <= 1'b0;
      word_fcs_error <= 1'b0;
      word_bytes     <= '0;
      word_eop       <= 1'b0;
      word_sop       <= 1'b0;
      word_data      <= '0;
    end else if (fifo_ready) begin
      word_valid <= fifo_valid;
      if (fifo_valid) {word_fcs_error, word_bytes, word_eop, word_sop, word_data} <= fifo_data;
    end
  end

  // Filter the header. The lowest-numbered matching rule decides, and without the settings flag no rule applies and
  // the lane keeps its own output.
  logic                 header_drop;
  logic [LANE_BITS-1:0] header_output;

  always_comb begin
    header_drop   = 1'b0;
    header_output = settings_flag ? default_output : LANE_BITS'(LANE);
    for (int r = NUM_RULES - 1; r >= 0; r--) begin
      if (settings_flag && rule_enable[r] && rule_lanes[r][LANE] && ((word_data ^ rule_value[r]) & rule_mask[r]) == '0) begin
        header_drop   = rule_drop[r];
        header_output = rule_output[r];
      end
    end
  end

  // Keyed hash of the header word into a statistics bucket
  logic [7:0] header_bucket;

  always_comb begin
    for (int j = 0; j < 8; j++) header_bucket[j] = ^(word_data & key[j +: WORD_BITS]);
  end

  // Packet state
  logic                 in_packet, writing, filtered, pair_formed;
  logic [6:0]           count;
  logic [LANE_BITS-1:0] output_q;
  logic [7:0]           bucket_q;

  // Classify the word. A header cuts an open packet, the 65th word ends one, and a word outside a packet without a
  // header is dropped uncounted.
  logic start, cut, overlong, member, finish, long_enough, accepted, header_write, write_word;
  logic half_load, pair_load, verdict_load, verdict_commit;

  assign start        = word_sop;
  assign cut          = in_packet && word_sop;
  assign overlong     = in_packet && !word_sop && count == 7'd64;
  assign member       = in_packet && !word_sop && !overlong;
  assign finish       = member && word_eop;
  assign long_enough  = count >= 7'd7;
  assign accepted     = finish && long_enough && !filtered && !word_fcs_error;
  assign header_write = start && !word_eop && !header_drop;
  assign write_word   = member && writing && (!word_eop || accepted);
  assign half_load    = header_write || (write_word && !count[0] && !word_eop);
  assign pair_load    = write_word && (count[0] || word_eop);

  // A packet needs a verdict in its region once one of its pairs has been formed
  assign verdict_commit = accepted;
  assign verdict_load   = accepted || ((cut || overlong || finish) && writing && pair_formed);

  // Wait with the first pair of a packet until its region has a free place, and with any pair until the pair
  // register is empty. Both decisions come from registers, which keeps the filter and the bank grant out of the
  // path that pops the FIFO.
  logic pair_valid_q, word_stall;

  assign word_stall = pair_load && (pair_valid_q || (count == 7'd1 && !place_free[output_q]));
  assign word_move  = word_valid && !word_stall;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_packet   <= 1'b0;
      writing     <= 1'b0;
      filtered    <= 1'b0;
      pair_formed <= 1'b0;
      count       <= '0;
      output_q    <= '0;
      bucket_q    <= '0;
    end else if (word_move) begin
      if (start) begin
        in_packet   <= !word_eop;
        writing     <= header_write;
        filtered    <= header_drop;
        pair_formed <= 1'b0;
        count       <= 7'd1;
        output_q    <= header_output;
        bucket_q    <= header_bucket;
      end else if (overlong) begin
        in_packet <= 1'b0;
      end else if (member) begin
        count <= count + 1'b1;
        if (word_eop)  in_packet   <= 1'b0;
        if (pair_load) pair_formed <= 1'b1;
      end
    end
  end

  // Even word of a pair
  logic [WORD_BITS-1:0] half_q;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)                  half_q <= '0;
    else if (word_move && half_load) half_q <= word_data;
  end

  // Hand-over registers on the core reset. Region state takes only their strobes, each registered here once. The link
  // reset is asserted at a core clock edge, and from the next edge on the registers take nothing from the link
  // logic, so they never capture a register that the reset is clearing.
  logic                   take, link_down_q, first_q, single_q;
  logic [LANE_BITS-1:0]   pair_output_q;
  logic [2*WORD_BITS-1:0] pair_data_q;
  logic                   verdict_valid_q, verdict_commit_q, verdict_apply, commit_waiting;
  logic [LANE_BITS-1:0]   verdict_output_q;
  logic [BYTE_BITS-1:0]   verdict_bytes_q;

  // Apply a verdict once the packet's last pair has been granted its bank write. A commit still waiting keeps its
  // pair through a link reset, so that a packet that has been counted is also stored.
  assign verdict_apply  = verdict_valid_q && (!pair_valid_q || pair_grant);
  assign commit_waiting = verdict_valid_q && verdict_commit_q;
  assign pair_request   = pair_valid_q && (!link_down_q || commit_waiting);
  assign take           = link_rst_n && word_move;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_down_q      <= 1'b1;
      pair_valid_q     <= 1'b0;
      first_q          <= 1'b0;
      single_q         <= 1'b0;
      pair_output_q    <= '0;
      pair_data_q      <= '0;
      verdict_valid_q  <= 1'b0;
      verdict_commit_q <= 1'b0;
      verdict_output_q <= '0;
      verdict_bytes_q  <= '0;
    end else begin
      link_down_q <= !link_rst_n;

      if (take && pair_load) begin
        pair_valid_q  <= 1'b1;
        first_q       <= count == 7'd1;
        single_q      <= !count[0];
        pair_output_q <= output_q;
        pair_data_q   <= {word_data, count[0] ? half_q : word_data};
      end else if (pair_grant || (link_down_q && !commit_waiting)) begin
        pair_valid_q <= 1'b0;
      end

      if (take && verdict_load) begin
        verdict_valid_q  <= 1'b1;
        verdict_commit_q <= verdict_commit;
        verdict_output_q <= output_q;
        verdict_bytes_q  <= word_bytes;
      end else if (verdict_apply) begin
        verdict_valid_q <= 1'b0;
      end
    end
  end

  assign pair_output  = pair_output_q;
  assign pair_data    = pair_data_q;
  assign pair_first   = first_q;
  assign pair_single  = single_q;
  assign commit_bytes = verdict_bytes_q;
  assign link_down    = link_down_q;

  always_comb begin
    for (int o = 0; o < NUM_LANES; o++) begin
      commit[o]         = verdict_apply && verdict_commit_q && verdict_output_q == LANE_BITS'(o);
      discard[o]        = verdict_apply && !verdict_commit_q && verdict_output_q == LANE_BITS'(o);
      commit_pending[o] = commit_waiting && verdict_output_q == LANE_BITS'(o);
    end
  end

  // Statistics update of an accepted packet, whose length is LANE_BYTES bytes for each word before the last
  logic [PACKET_BYTES_BITS-1:0] last_bytes;

  assign last_bytes    = word_bytes == '0 ? PACKET_BYTES_BITS'(LANE_BYTES) : PACKET_BYTES_BITS'(word_bytes);
  assign update_valid  = word_move && accepted && (stats_enable || !settings_flag);
  assign update_bucket = bucket_q;
  assign update_bytes  = PACKET_BYTES_BITS'(LANE_BYTES) * PACKET_BYTES_BITS'(count) + last_bytes;

  // Counter increments. A header inside a packet ends two packets when it is also a last word.
  logic moved_accepted, moved_filtered, moved_fcs_error, moved_missed;
  logic [1:0] moved_framing;

  assign moved_accepted  = word_move && accepted;
  assign moved_filtered  = word_move && finish && long_enough && filtered;
  assign moved_fcs_error = word_move && finish && long_enough && !filtered && word_fcs_error;
  assign moved_missed    = update_valid && !update_ready;
  assign moved_framing   = word_move ? 2'(cut) + 2'(start && word_eop) + 2'(overlong) + 2'(finish && !long_enough)
                                     : 2'd0;

  ss_increment #(.WIDTH(1)) u_count_accepted (
    .clk(clk), .rst_n(stats_link_rst_n), .stats_edge(stats_edge), .events(moved_accepted), .increment(count_accepted)
  );
  ss_increment #(.WIDTH(1)) u_count_filtered (
    .clk(clk), .rst_n(stats_link_rst_n), .stats_edge(stats_edge), .events(moved_filtered), .increment(count_filtered)
  );
  ss_increment #(.WIDTH(1)) u_count_fcs_error (
    .clk(clk), .rst_n(stats_link_rst_n), .stats_edge(stats_edge), .events(moved_fcs_error), .increment(count_fcs_error)
  );
  ss_increment #(.WIDTH(2)) u_count_framing (
    .clk(clk), .rst_n(stats_link_rst_n), .stats_edge(stats_edge), .events(moved_framing), .increment(count_framing)
  );
  ss_increment #(.WIDTH(1)) u_count_missed (
    .clk(clk), .rst_n(stats_link_rst_n), .stats_edge(stats_edge), .events(moved_missed), .increment(count_missed)
  );

  // A new verdict can only follow a pair formed after the previous verdict was applied
  assert property (@(posedge clk) disable iff (!core_rst_n) take && verdict_load |-> !verdict_valid_q || verdict_apply);

endmodule
