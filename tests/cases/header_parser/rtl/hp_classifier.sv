// Classifier on the divided clock

module hp_classifier
  import hp_pkg::*;
#(
  parameter int NUM_RULES = 16,
  parameter int NUM_QUEUES = 8,
  parameter int HASH_STEPS = 4,
  parameter int PACKET_COUNT_BITS = 24,
  parameter int BYTE_COUNT_BITS = 40,
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES),
  localparam int RULE_BITS = NUM_RULES > 1 ? $clog2(NUM_RULES) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_rst_n,
  input  logic                  scan_enable,

  input  logic                  head_valid,
  output logic                  head_ready,
  input  record_t               head,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [31:0]           result_hash,
  output logic [QUEUE_BITS-1:0] result_queue,
  output logic                  result_drop,
  output logic                  result_rule_hit,
  output logic [RULE_BITS-1:0]  result_rule,
  output logic [15:0]           result_flags,
  output logic [15:0]           result_length,
  output logic [15:0]           result_vlan,
  output logic [7:0]            result_protocol,
  output logic [7:0]            result_tos,
  output logic [15:0]           result_source_port,
  output logic [15:0]           result_destination_port,
  output logic [7:0]            result_tcp_flags,
  output logic [15:0]           result_l4_offset,

  input  logic                  mgmt_valid,
  output logic                  mgmt_ready,
  input  logic                  mgmt_write,
  input  logic [7:0]            mgmt_address,
  input  logic [31:0]           mgmt_write_data,
  output logic                  mgmt_read_valid,
  output logic [31:0]           mgmt_read_data
);

  if (288 % HASH_STEPS != 0 || HASH_STEPS < 2) begin : gen_steps_check
    $error("hp_classifier: HASH_STEPS must divide 288 and be at least 2");
  end

  localparam int TUPLE_BITS = 288;
  localparam int CHUNK = TUPLE_BITS / HASH_STEPS;
  localparam int STEP_BITS = $clog2(HASH_STEPS);
  localparam int COUNTERS = 8;

  localparam logic [7:0] ADDRESS_STATUS       = 8'h01;
  localparam logic [7:0] ADDRESS_STATS_SELECT = 8'h02;
  localparam logic [7:0] ADDRESS_STATS_FIRST  = 8'h03;
  localparam logic [7:0] ADDRESS_COUNTERS     = 8'h08;
  localparam logic [7:0] ADDRESS_HITS         = 8'h20;

  // Settings
  logic                                 stats_enable, spread;
  logic [QUEUE_BITS-1:0]                default_queue;
  logic [319:0]                         hash_key;
  logic [NUM_RULES-1:0][63:0]           rule_value, rule_mask;
  logic [NUM_RULES-1:0]                 rule_enable, rule_drop;
  logic [NUM_RULES-1:0][QUEUE_BITS-1:0] rule_queue;
  logic [31:0]                          settings_read_data;
  logic                                 mgmt_open, mgmt_accept, mgmt_write_accept;

  assign mgmt_ready        = mgmt_open;
  assign mgmt_accept       = mgmt_valid && mgmt_open;
  assign mgmt_write_accept = mgmt_accept && mgmt_write;

  hp_settings #(
    .NUM_RULES (NUM_RULES),
    .QUEUE_BITS(QUEUE_BITS)
  ) u_settings (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_enable),
    .write        (mgmt_write_accept),
    .address      (mgmt_address),
    .write_data   (mgmt_write_data),
    .read_data    (settings_read_data),
    .stats_enable (stats_enable),
    .spread       (spread),
    .default_queue(default_queue),
    .hash_key     (hash_key),
    .rule_value   (rule_value),
    .rule_mask    (rule_mask),
    .rule_enable  (rule_enable),
    .rule_drop    (rule_drop),
    .rule_queue   (rule_queue)
  );

  // Hash the address and port tuple over several cycles, a chunk a cycle, as receive-side scaling does
  logic [STEP_BITS-1:0]  step;
  logic                  last_step, finish, advance, hashed;
  logic [31:0]           hash_q, hash_next, hash;
  logic [TUPLE_BITS-1:0] tuple;
  logic [CHUNK-1:0]      chunk;
  logic [CHUNK+30:0]     key_part;
  logic [31:0]           partial;

  assign hashed    = head.flags[FLAG_IPV4] || head.flags[FLAG_IPV6];
  assign tuple     = head.flags[FLAG_IPV6]
                     ? {head.source, head.destination, head.source_port, head.destination_port}
                     : {head.source[31:0], head.destination[31:0], head.source_port, head.destination_port, 192'b0};
  assign last_step = step == STEP_BITS'(HASH_STEPS - 1);

  // Select the chunk and its key bits by a case on the step, since a computed part-select builds a full shifter
  always_comb begin
    chunk    = '0;
    key_part = '0;
    for (int s = 0; s < HASH_STEPS; s++) begin
      if (step == STEP_BITS'(s)) begin
        chunk    = tuple[TUPLE_BITS - 1 - CHUNK * s -: CHUNK];
        key_part = hash_key[319 - CHUNK * s -: CHUNK + 31];
      end
    end
  end

  always_comb begin
    partial = '0;
    for (int i = 0; i < CHUNK; i++)
      if (chunk[CHUNK - 1 - i]) partial ^= key_part[CHUNK + 30 - i -: 32];
  end

  assign hash_next = (step == '0 ? 32'h0 : hash_q) ^ partial;
  assign hash      = hashed ? hash_next : 32'h0;

  // Match the rules, lowest index first
  logic [63:0]           rule_key;
  logic [NUM_RULES-1:0]  rule_match;
  logic                  hit;
  logic [RULE_BITS-1:0]  rule;
  logic [QUEUE_BITS-1:0] queue;
  logic                  drop;

  assign rule_key = {head.flags[FLAG_FRAGMENT], head.flags[FLAG_UDP], head.flags[FLAG_TCP], head.flags[FLAG_IPV6],
                     head.flags[FLAG_IPV4], head.flags[FLAG_VLAN], head.vlan_tci[11:0], head.tos[7:2], head.protocol,
                     head.source_port, head.destination_port};

  always_comb begin
    hit  = 1'b0;
    rule = '0;
    for (int r = NUM_RULES - 1; r >= 0; r--) begin
      rule_match[r] = rule_enable[r] && ((rule_key ^ rule_value[r]) & rule_mask[r]) == '0;
      if (rule_match[r]) begin
        hit  = 1'b1;
        rule = RULE_BITS'(r);
      end
    end
    queue = hit ? rule_queue[rule] : spread ? hash[QUEUE_BITS-1:0] : default_queue;
    drop  = hit && rule_drop[rule];
  end

  // Finish a record when the result register and the statistics job slot are free
  logic hold_valid, job_ready, result_free;

  assign result_free = !hold_valid || result_ready;
  assign finish      = head_valid && last_step && result_free && (!stats_enable || job_ready);
  assign advance     = head_valid && (!last_step || finish);
  assign head_ready  = finish;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      step   <= '0;
      hash_q <= '0;
    end else if (advance) begin
      step   <= last_step ? '0 : step + 1'b1;
      hash_q <= hash_next;
    end
  end

  // Result register
  logic [31:0]           hold_hash;
  logic [QUEUE_BITS-1:0] hold_queue;
  logic                  hold_drop, hold_rule_hit;
  logic [RULE_BITS-1:0]  hold_rule;
  logic [15:0]           hold_flags, hold_length, hold_vlan, hold_source_port, hold_destination_port, hold_l4_offset;
  logic [7:0]            hold_protocol, hold_tos, hold_tcp_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid            <= 1'b0;
      hold_hash             <= '0;
      hold_queue            <= '0;
      hold_drop             <= 1'b0;
      hold_rule_hit         <= 1'b0;
      hold_rule             <= '0;
      hold_flags            <= '0;
      hold_length           <= '0;
      hold_vlan             <= '0;
      hold_protocol         <= '0;
      hold_tos              <= '0;
      hold_source_port      <= '0;
      hold_destination_port <= '0;
      hold_tcp_flags        <= '0;
      hold_l4_offset        <= '0;
    end else if (finish) begin
      hold_valid            <= 1'b1;
      hold_hash             <= hash;
      hold_queue            <= queue;
      hold_drop             <= drop;
      hold_rule_hit         <= hit;
      hold_rule             <= rule;
      hold_flags            <= head.flags;
      hold_length           <= head.length;
      hold_vlan             <= head.vlan_tci;
      hold_protocol         <= head.protocol;
      hold_tos              <= head.tos;
      hold_source_port      <= head.source_port;
      hold_destination_port <= head.destination_port;
      hold_tcp_flags        <= head.tcp_flags;
      hold_l4_offset        <= head.l4_offset;
    end else if (result_ready) begin
      hold_valid <= 1'b0;
    end
  end

  // Launch the result port on the falling edge, half a parse-clock period after the rising edge, so that a
  // neighbour on this clock has that much hold margin whatever the gate and tree add to the clock's insertion
  // delay. The port copies the result register, so at every rising edge the two agree and the handshake can
  // use the register.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid            <= 1'b0;
      result_hash             <= '0;
      result_queue            <= '0;
      result_drop             <= 1'b0;
      result_rule_hit         <= 1'b0;
      result_rule             <= '0;
      result_flags            <= '0;
      result_length           <= '0;
      result_vlan             <= '0;
      result_protocol         <= '0;
      result_tos              <= '0;
      result_source_port      <= '0;
      result_destination_port <= '0;
      result_tcp_flags        <= '0;
      result_l4_offset        <= '0;
    end else begin
      result_valid            <= hold_valid;
      result_hash             <= hold_hash;
      result_queue            <= hold_queue;
      result_drop             <= hold_drop;
      result_rule_hit         <= hold_rule_hit;
      result_rule             <= hold_rule;
      result_flags            <= hold_flags;
      result_length           <= hold_length;
      result_vlan             <= hold_vlan;
      result_protocol         <= hold_protocol;
      result_tos              <= hold_tos;
      result_source_port      <= hold_source_port;
      result_destination_port <= hold_destination_port;
      result_tcp_flags        <= hold_tcp_flags;
      result_l4_offset        <= hold_l4_offset;
    end
  end

  // Statistics per hash bucket
  logic                         stats_busy, select_write;
  logic [8:0]                   select_q;
  logic [PACKET_COUNT_BITS-1:0] selected_packets;
  logic [BYTE_COUNT_BITS-1:0]   selected_bytes;
  logic [63:0]                  selected_bytes_wide;

  assign select_write        = mgmt_write_accept && mgmt_address == ADDRESS_STATS_SELECT;
  assign selected_bytes_wide = 64'(selected_bytes);

  hp_stats #(
    .PACKET_COUNT_BITS(PACKET_COUNT_BITS),
    .BYTE_COUNT_BITS  (BYTE_COUNT_BITS)
  ) u_stats (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_valid       (finish && stats_enable),
    .job_ready       (job_ready),
    .job_bucket      (hash[7:0]),
    .job_length      (head.length),
    .select_valid    (select_write),
    .select_bucket   (mgmt_write_data[7:0]),
    .select_clear    (mgmt_write_data[8]),
    .busy            (stats_busy),
    .selected_packets(selected_packets),
    .selected_bytes  (selected_bytes)
  );

  // Counters: packets, FCS errors, error strobes, runts, network header errors, IPv4 checksum errors,
  // transport checksum errors, drops
  logic [COUNTERS-1:0]         count;
  logic [31:0]                 counters [COUNTERS];
  logic [NUM_RULES-1:0][31:0]  hits;

  assign count = {drop, head.flags[FLAG_L4_CHECKSUM_ERROR], head.flags[FLAG_IP_CHECKSUM_ERROR],
                  head.flags[FLAG_L3_ERROR], head.flags[FLAG_RUNT], head.flags[FLAG_FRAME_ERROR],
                  head.flags[FLAG_FCS_ERROR], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) counters[i] <= '0;
      hits <= '0;
    end else if (finish) begin
      for (int i = 0; i < COUNTERS; i++) if (count[i]) counters[i] <= counters[i] + 1'b1;
      if (hit) hits[rule] <= hits[rule] + 1'b1;
    end
  end

  // Management port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mgmt_open       <= 1'b0;
      select_q        <= '0;
      mgmt_read_valid <= 1'b0;
      mgmt_read_data  <= '0;
    end else begin
      mgmt_open       <= 1'b1;
      mgmt_read_valid <= mgmt_accept && !mgmt_write;
      if (select_write && !stats_busy) select_q <= mgmt_write_data[8:0];
      if (mgmt_accept && !mgmt_write) begin
        mgmt_read_data <= settings_read_data;
        case (mgmt_address)
          ADDRESS_STATUS:               mgmt_read_data <= {31'b0, stats_busy};
          ADDRESS_STATS_SELECT:         mgmt_read_data <= {23'b0, select_q};
          ADDRESS_STATS_FIRST:          mgmt_read_data <= 32'(selected_packets);
          ADDRESS_STATS_FIRST + 8'd1:   mgmt_read_data <= selected_bytes_wide[31:0];
          ADDRESS_STATS_FIRST + 8'd2:   mgmt_read_data <= selected_bytes_wide[63:32];
          default: begin
            for (int i = 0; i < COUNTERS; i++)
              if (mgmt_address == ADDRESS_COUNTERS + 8'(i)) mgmt_read_data <= counters[i];
            for (int r = 0; r < NUM_RULES; r++)
              if (mgmt_address == ADDRESS_HITS + 8'(r)) mgmt_read_data <= hits[r];
          end
        endcase
      end
    end
  end

endmodule
