// Header parser testbench

class Frame;
  int           id;
  string        kind;
  byte unsigned data[$];
  int           error_word;
  bit           may_lose;

  // Expected result
  bit [15:0]    flags, length, vlan, source_port, destination_port, l4_offset;
  bit [7:0]     protocol, tos, tcp_flags;
  bit [127:0]   source, destination;
  bit [31:0]    hash;
  int           queue, rule;
  bit           drop, rule_hit;
endclass

module hp_bench #(
  parameter bit REDUCED = 1'b0,
  parameter int DATA_BYTES = 4,
  parameter int NUM_RULES = 8,
  parameter int NUM_QUEUES = 8,
  parameter bit IPV6 = 1'b1,
  parameter int EXTENSION_LIMIT = 3,
  parameter int RECORD_FIFO_DEPTH = 2,
  parameter int PACKET_COUNT_BITS = 24,
  parameter int BYTE_COUNT_BITS = 40,
  parameter int NUM_SCAN_CHAINS = 12,
  parameter int TRAFFIC_FRAMES = 1500,
  parameter int WORKLOAD_FRAMES = 300,
  localparam int BYTE_BITS = $clog2(DATA_BYTES),
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES),
  localparam int RULE_BITS = NUM_RULES > 1 ? $clog2(NUM_RULES) : 1
) (
  output logic                       clk = 0, test_clk = 0, tcr_clk = 0,
  output logic                       rst_parse_n = 1, rst_class_n = 1, tcr_rst_n = 1,
  output logic                       in_valid = 0, in_sop = 0, in_eop = 0, in_error = 0,
  output logic [8*DATA_BYTES-1:0]    in_data = '0,
  output logic [BYTE_BITS-1:0]       in_bytes = '0,
  input  logic                       in_ready,
  input  logic                       class_phase,
  input  logic                       res_valid,
  output logic                       res_ready = 0,
  input  logic [31:0]                res_hash,
  input  logic [QUEUE_BITS-1:0]      res_queue,
  input  logic                       res_drop, res_rule_hit,
  input  logic [RULE_BITS-1:0]       res_rule,
  input  logic [15:0]                res_flags, res_length, res_vlan,
  input  logic [7:0]                 res_protocol, res_tos,
  input  logic [15:0]                res_source_port, res_destination_port,
  input  logic [7:0]                 res_tcp_flags,
  input  logic [15:0]                res_l4_offset,
  output logic                       mgmt_valid = 0, mgmt_write = 0,
  output logic [7:0]                 mgmt_addr = '0,
  output logic [31:0]                mgmt_wdata = '0,
  input  logic                       mgmt_ready, mgmt_rvalid,
  input  logic [31:0]                mgmt_rdata,
  output logic [NUM_SCAN_CHAINS-1:0] scan_in = '0,
  input  logic [NUM_SCAN_CHAINS-1:0] scan_out,
  output logic                       tcr_di = 0, tcr_update = 0,
  input  logic                       tcr_do
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int BUCKETS = 256;

  // Result flags, as in the specification
  localparam int FLAG_VLAN = 0, FLAG_DOUBLE_TAG = 1, FLAG_IPV4 = 2, FLAG_IPV6 = 3, FLAG_TCP = 4, FLAG_UDP = 5;
  localparam int FLAG_FRAGMENT = 6, FLAG_L4_VALID = 7, FLAG_FCS_ERROR = 8, FLAG_FRAME_ERROR = 9, FLAG_RUNT = 10;
  localparam int FLAG_L3_ERROR = 11, FLAG_IP_CHECKSUM_ERROR = 12, FLAG_L4_CHECKSUM_DONE = 13;
  localparam int FLAG_L4_CHECKSUM_ERROR = 14, FLAG_EXTENSION_LIMIT = 15;

  // Register map
  localparam logic [7:0] ADDRESS_CONTROL      = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h01;
  localparam logic [7:0] ADDRESS_STATS_SELECT = 8'h02;
  localparam logic [7:0] ADDRESS_STATS_FIRST  = 8'h03;
  localparam logic [7:0] ADDRESS_COUNTERS     = 8'h08;
  localparam logic [7:0] ADDRESS_KEY          = 8'h10;
  localparam logic [7:0] ADDRESS_HITS         = 8'h20;
  localparam logic [7:0] ADDRESS_RULE         = 8'h40;
  localparam logic [7:0] ADDRESS_ACTION       = 8'h80;

  // Key and figures from "Verifying the RSS Hash Calculation": source, destination, hash of the
  // addresses alone and hash with the TCP ports
  localparam logic [319:0] DEFAULT_KEY =
    320'h6d5a56da_255b0ec2_4167253d_43a38fb0_d0ca2bcb_ae7b30b4_77cb2da3_8030f20c_6a42b73b_beac01fa;

  // Clock periods in ps
  int parse_period = 5000, test_period = 8000, tcr_period = 20000;
  bit clocks_ready = 0;

  // Inputs change this long after a clock edge, because the DUT clocks pass through the clock muxes
  localparam int DRIVE_DELAY = 200;

  // Watchdog in parse clock cycles
  localparam longint WATCHDOG_CYCLES = 64'd6_000_000;

  // Clocks
  bit functional_clock = 1;

  initial begin
    wait (clocks_ready);
    forever begin
      #(parse_period / 2) if (functional_clock) clk = !clk;
      #(parse_period - parse_period / 2) if (functional_clock) clk = !clk;
    end
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(test_period / 2) test_clk = !test_clk;
      #(test_period - test_period / 2) test_clk = !test_clk;
    end
  end

  // Bench state
  Frame         expected[$];
  Frame         send_list[$];
  int           next_id = 1;
  int           reset_epoch = 0;
  bit           driver_busy = 0, driver_mid_frame = 0, driver_abandon = 0;
  int           input_idle_percent = 20, result_stall_percent = 20;
  bit           on_test_clock = 0;
  string        test_name;
  bit           verbose = 0;
  realtime      last_due_time = 0;
  longint       backpressure_cycles = 0, backpressure_run = 0;
  int           total_delivered = 0, total_lost = 0;
  int           flag_seen [16], drops_seen = 0, hits_seen = 0;

  // Model of the settings and of what the classifier has counted since its last reset
  logic [319:0]          model_key;
  bit                    model_stats_enable, model_spread;
  int                    model_default_queue;
  logic [63:0]           model_rule_value [NUM_RULES];
  logic [63:0]           model_rule_mask [NUM_RULES];
  bit                    model_rule_enable [NUM_RULES], model_rule_drop [NUM_RULES];
  int                    model_rule_queue [NUM_RULES];
  longint                model_counters [8];
  longint                model_hits [NUM_RULES];
  longint                model_bucket_packets [BUCKETS], model_bucket_bytes [BUCKETS];

  bit    failed = 0, passed = 0;
  string failure;

  // Report the first failure last, after every process has stopped
  function automatic void fail(input string reason);
    if (failed) return;
    failed = 1;
    failure = $sformatf("%s (at %0t ps)", reason, $time);
    $finish;
  endfunction

  final begin
    if (failed)      $display("BENCH FAIL: %s", failure);
    else if (passed) $display("BENCH PASS");
    else             $display("BENCH FAIL: simulation ended before the tests finished");
  end

  // Reference model

  function automatic bit [31:0] crc32(input byte unsigned data[$]);
    bit [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'h0);
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] toeplitz(input logic [319:0] key, input byte unsigned tuple[$]);
    bit [31:0] result = 0;
    int bit_index = 0;
    foreach (tuple[i])
      for (int b = 7; b >= 0; b--) begin
        if (tuple[i][b]) result ^= key[319 - bit_index -: 32];
        bit_index++;
      end
    return result;
  endfunction

  function automatic bit [15:0] fold(input longint sum);
    while (sum > 64'hFFFF) sum = (sum & 64'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  function automatic bit extension_header(input int next_header);
    return next_header == 0 || next_header == 43 || next_header == 60;
  endfunction

  // Parse a frame as the specification says and classify it with the model's settings
  function automatic void model_frame(input Frame f);
    byte unsigned b[$];
    int n, base, ethertype, version, header_words, total, payload, ip_end, header_end, l4_base;
    int walk_offset, walk_header, walk_count, protocol;
    bit vlan, double_tag, ipv4_type, ipv6_type, ipv4_bad, ipv6_bad, ipv4, ipv6, routed, fragment, limit;
    bit transport_ok, tcp, udp, l4_valid, checksum_done;
    longint sum;
    byte unsigned tuple[$];
    logic [63:0] key;
    bit [31:0] crc;

    b = f.data;
    n = b.size();
    // Bytes past the end read as zero
    for (int i = 0; i < 96; i++) b.push_back(8'h00);

    crc = 32'hFFFFFFFF;
    for (int i = 0; i < n; i++) begin
      crc ^= 32'(b[i]);
      for (int k = 0; k < 8; k++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'h0);
    end

    vlan = {b[12], b[13]} == 16'h8100 || {b[12], b[13]} == 16'h88A8;
    double_tag = vlan && {b[16], b[17]} == 16'h8100;
    ethertype = !vlan ? {b[12], b[13]} : !double_tag ? {b[16], b[17]} : {b[20], b[21]};
    base = double_tag ? 22 : vlan ? 18 : 14;
    ipv4_type = ethertype == 16'h0800;
    ipv6_type = IPV6 && ethertype == 16'h86DD;
    version = b[base] >> 4;
    header_words = b[base] & 15;
    total = {b[base + 2], b[base + 3]};
    payload = {b[base + 4], b[base + 5]};
    header_end = base + 4 * header_words;
    ip_end = ipv4_type ? base + total : base + 40 + payload;

    walk_offset = base + 40;
    walk_header = b[base + 6];
    walk_count = 0;
    routed = 0;
    while (ipv6_type && extension_header(walk_header) && walk_count < EXTENSION_LIMIT && walk_offset < n) begin
      int next_header = b[walk_offset];
      if (walk_header == 43) routed = 1;
      walk_offset += 8 * (b[walk_offset + 1] + 1);
      walk_header = next_header;
      walk_count++;
      while (b.size() < walk_offset + 64) b.push_back(8'h00);
    end

    ipv4_bad = ipv4_type && (version != 4 || header_words < 5 || total < 4 * header_words || ip_end + 4 > n);
    ipv6_bad = ipv6_type && (version != 6 || ip_end + 4 > n || walk_offset > ip_end);
    ipv4 = ipv4_type && !ipv4_bad;
    ipv6 = ipv6_type && !ipv6_bad;
    fragment = ipv4 ? (b[base + 6] & 8'h20) != 0 || {b[base + 6] & 8'h1F, b[base + 7]} != 0
                    : ipv6 && walk_header == 44;
    limit = ipv6 && extension_header(walk_header);
    l4_base = ipv4 ? header_end : walk_offset;
    protocol = ipv4 ? b[base + 9] : ipv6 ? walk_header : 0;
    transport_ok = (ipv4 || ipv6) && !fragment && !limit;
    tcp = transport_ok && protocol == 6 && l4_base + 20 <= ip_end;
    udp = transport_ok && protocol == 17 && l4_base + 8 <= ip_end;
    l4_valid = tcp || udp;
    checksum_done = l4_valid && !(ipv6 && routed) && !(ipv4 && udp && {b[l4_base + 6], b[l4_base + 7]} == 0);

    f.flags = '0;
    f.flags[FLAG_VLAN] = vlan;
    f.flags[FLAG_DOUBLE_TAG] = double_tag;
    f.flags[FLAG_IPV4] = ipv4;
    f.flags[FLAG_IPV6] = ipv6;
    f.flags[FLAG_TCP] = tcp;
    f.flags[FLAG_UDP] = udp;
    f.flags[FLAG_FRAGMENT] = fragment;
    f.flags[FLAG_L4_VALID] = l4_valid;
    f.flags[FLAG_FCS_ERROR] = crc != 32'hDEBB20E3;
    f.flags[FLAG_FRAME_ERROR] = f.error_word >= 0;
    f.flags[FLAG_RUNT] = n < 64;
    f.flags[FLAG_L3_ERROR] = ipv4_bad || ipv6_bad;
    f.flags[FLAG_EXTENSION_LIMIT] = limit;
    if (ipv4) begin
      sum = 0;
      for (int o = base; o < header_end; o += 2) sum += {b[o], b[o + 1]};
      f.flags[FLAG_IP_CHECKSUM_ERROR] = fold(sum) != 16'hFFFF;
    end
    if (checksum_done) begin
      sum = protocol + (ip_end - l4_base);
      if (ipv4) for (int o = base + 12; o < base + 20; o += 2) sum += {b[o], b[o + 1]};
      else      for (int o = base + 8; o < base + 40; o += 2) sum += {b[o], b[o + 1]};
      for (int o = l4_base; o < ip_end; o += 2) sum += {b[o], o + 1 < ip_end ? b[o + 1] : 8'h00};
      f.flags[FLAG_L4_CHECKSUM_DONE] = 1;
      f.flags[FLAG_L4_CHECKSUM_ERROR] = fold(sum) != 16'hFFFF;
    end

    f.length = n > 65535 ? 16'hFFFF : 16'(n);
    f.vlan = vlan ? {b[14], b[15]} : 16'h0;
    f.protocol = 8'(protocol);
    f.tos = ipv4 ? b[base + 1] : ipv6 ? {b[base][3:0], b[base + 1][7:4]} : 8'h0;
    f.source = '0;
    f.destination = '0;
    tuple.delete();
    if (ipv4) begin
      for (int k = 0; k < 4; k++) begin
        f.source[8*(3-k) +: 8] = b[base + 12 + k];
        f.destination[8*(3-k) +: 8] = b[base + 16 + k];
      end
      for (int k = 0; k < 8; k++) tuple.push_back(b[base + 12 + k]);
    end else if (ipv6) begin
      for (int k = 0; k < 16; k++) begin
        f.source[8*(15-k) +: 8] = b[base + 8 + k];
        f.destination[8*(15-k) +: 8] = b[base + 24 + k];
      end
      for (int k = 0; k < 32; k++) tuple.push_back(b[base + 8 + k]);
    end
    f.source_port = l4_valid ? {b[l4_base], b[l4_base + 1]} : 16'h0;
    f.destination_port = l4_valid ? {b[l4_base + 2], b[l4_base + 3]} : 16'h0;
    f.tcp_flags = tcp ? b[l4_base + 13] : 8'h0;
    f.l4_offset = l4_valid ? 16'(l4_base) : 16'h0;
    if (l4_valid) for (int k = 0; k < 4; k++) tuple.push_back(b[l4_base + k]);
    f.hash = (ipv4 || ipv6) ? toeplitz(model_key, tuple) : 32'h0;

    // Rules, lowest index first
    key = {f.flags[FLAG_FRAGMENT], f.flags[FLAG_UDP], f.flags[FLAG_TCP], f.flags[FLAG_IPV6], f.flags[FLAG_IPV4],
           f.flags[FLAG_VLAN], f.vlan[11:0], f.tos[7:2], f.protocol, f.source_port, f.destination_port};
    f.rule_hit = 0;
    f.rule = 0;
    for (int r = 0; r < NUM_RULES; r++)
      if (!f.rule_hit && model_rule_enable[r] && ((key ^ model_rule_value[r]) & model_rule_mask[r]) == 0) begin
        f.rule_hit = 1;
        f.rule = r;
      end
    f.queue = f.rule_hit ? model_rule_queue[f.rule] : model_spread ? int'(f.hash & 32'(NUM_QUEUES - 1)) : model_default_queue;
    f.drop = f.rule_hit && model_rule_drop[f.rule];
  endfunction

  // Frame generator

  function automatic void put16(ref byte unsigned q[$], input int value);
    q.push_back(8'(value >> 8));
    q.push_back(8'(value));
  endfunction

  function automatic void put_random(ref byte unsigned q[$], input int count);
    for (int i = 0; i < count; i++) q.push_back(8'($urandom));
  endfunction

  function automatic longint sum_bytes(input byte unsigned q[$], input int first, input int last);
    longint sum = 0;
    for (int o = first; o < last; o += 2) sum += {q[o], o + 1 < last ? q[o + 1] : 8'h00};
    return sum;
  endfunction

  // Transport segment with its checksum over the pseudo header; kind 0 good, 1 bad checksum, 2 zero checksum
  function automatic void make_transport(ref byte unsigned segment[$], input int protocol, input byte unsigned source[$],
                                         input byte unsigned destination[$], input int payload, input int kind);
    int checksum_at = -1;
    longint sum;
    bit [15:0] checksum;
    segment.delete();
    if (protocol == 6) begin
      int options = $urandom_range(0, 3) == 0 ? 4 * $urandom_range(1, 3) : 0;
      put16(segment, $urandom_range(0, 3) == 0 ? 80 : $urandom_range(1, 65535));
      put16(segment, $urandom_range(0, 3) == 0 ? 443 : $urandom_range(1, 65535));
      put_random(segment, 8);
      segment.push_back(8'((5 + options / 4) << 4));
      segment.push_back(8'($urandom));
      put_random(segment, 2);
      checksum_at = segment.size();
      put16(segment, 0);
      put_random(segment, 2 + options);
    end else if (protocol == 17) begin
      put16(segment, $urandom_range(1, 65535));
      put16(segment, $urandom_range(0, 3) == 0 ? 53 : $urandom_range(1, 65535));
      put16(segment, 8 + payload);
      checksum_at = segment.size();
      put16(segment, 0);
    end else if (protocol == 1 || protocol == 58) begin
      put_random(segment, 2);
      checksum_at = segment.size();
      put16(segment, 0);
      put_random(segment, 4);
    end else begin
      put_random(segment, 8);
    end
    put_random(segment, payload);
    if (checksum_at < 0) return;
    sum = sum_bytes(source, 0, source.size()) + sum_bytes(destination, 0, destination.size()) + protocol + segment.size();
    if (protocol == 1) sum = 0;
    sum += sum_bytes(segment, 0, segment.size());
    checksum = ~fold(sum);
    if (protocol == 17 && checksum == 0) checksum = 16'hFFFF;
    if (kind == 1) checksum ^= 16'h0101 << $urandom_range(0, 7);
    if (kind == 2) checksum = 0;
    segment[checksum_at] = checksum[15:8];
    segment[checksum_at + 1] = checksum[7:0];
  endfunction

  function automatic int pick_protocol(input bit ipv6);
    int roll = $urandom_range(0, 99);
    if (roll < 45) return 6;
    if (roll < 80) return 17;
    if (roll < 90) return ipv6 ? 58 : 1;
    return $urandom_range(2, 5);
  endfunction

  function automatic Frame random_frame(input int max_payload);
    Frame f = new;
    byte unsigned data[$], segment[$], source[$], destination[$], header[$];
    int roll, protocol, payload, tags, ethertype, l4_kind, length_error;
    bit [15:0] checksum;
    string kind = "";

    f.id = next_id++;
    f.error_word = -1;
    f.may_lose = 0;

    // Addresses, with the frame's id in the source address for tracing
    put_random(data, 6);
    data.push_back(8'(f.id >> 8));
    data.push_back(8'(f.id));
    put_random(data, 4);

    // Tags
    roll = $urandom_range(0, 99);
    tags = roll < 60 ? 0 : roll < 85 ? 1 : roll < 98 ? 2 : 3;
    for (int t = 0; t < tags; t++) begin
      put16(data, t == 0 && $urandom_range(0, 1) ? 16'h88A8 : 16'h8100);
      put16(data, $urandom_range(0, 3) == 0 ? 100 : $urandom_range(0, 65535));
    end

    roll = $urandom_range(0, 99);
    ethertype = roll < 55 ? 16'h0800 : roll < 90 ? 16'h86DD : roll < 95 ? 16'h0806 : $urandom_range(0, 65535);
    put16(data, ethertype);
    payload = $urandom_range(0, max_payload);
    l4_kind = $urandom_range(0, 99) < 5 ? 1 : 0;
    length_error = $urandom_range(0, 99) < 4 ? $urandom_range(1, 2) : 0;

    if (ethertype == 16'h0800) begin
      int options = $urandom_range(0, 4) == 0 ? $urandom_range(1, 10) : 0;
      int total;
      bit fragment = $urandom_range(0, 99) < 8;
      protocol = pick_protocol(0);
      kind = "IPv4";
      put_random(source, 4);
      put_random(destination, 4);
      if (protocol == 17 && $urandom_range(0, 9) == 0) l4_kind = 2;
      make_transport(segment, protocol, source, destination, payload, l4_kind);
      total = 20 + 4 * options + segment.size();
      if (length_error == 1) total += $urandom_range(1, 64);
      if (length_error == 2) total = $urandom_range(0, total);
      header.push_back(8'h40 | 8'(5 + options));
      header.push_back(8'($urandom));
      put16(header, total);
      put_random(header, 2);
      if (fragment) put16(header, $urandom_range(0, 1) ? 16'h2000 : $urandom_range(1, 16'h3FFF));
      else          put16(header, $urandom_range(0, 1) ? 16'h4000 : 16'h0000);
      header.push_back(8'($urandom_range(1, 255)));
      header.push_back(8'(protocol));
      put16(header, 0);
      foreach (source[i]) header.push_back(source[i]);
      foreach (destination[i]) header.push_back(destination[i]);
      put_random(header, 4 * options);
      checksum = ~fold(sum_bytes(header, 0, header.size()));
      if ($urandom_range(0, 99) < 4) checksum ^= 16'h0010;
      header[10] = checksum[15:8];
      header[11] = checksum[7:0];
      roll = $urandom_range(0, 99);
      if (roll < 2) header[0] = 8'h60 | 8'(5 + options);
      else if (roll < 3) header[0] = 8'h43;
      foreach (header[i]) data.push_back(header[i]);
      foreach (segment[i]) data.push_back(segment[i]);
    end else if (ethertype == 16'h86DD) begin
      int extensions = $urandom_range(0, 2) == 0 ? $urandom_range(1, EXTENSION_LIMIT + 1) : 0;
      byte unsigned chain[$];
      int types[$];
      protocol = pick_protocol(1);
      kind = "IPv6";
      put_random(source, 16);
      put_random(destination, 16);
      for (int e = 0; e < extensions; e++) begin
        int choice = $urandom_range(0, 9);
        types.push_back(choice < 3 ? 0 : choice < 6 ? 60 : choice < 8 ? 43 : 44);
      end
      types.push_back(protocol);
      if ($urandom_range(0, 9) == 0) l4_kind = 2;
      make_transport(segment, protocol, source, destination, payload, l4_kind);
      for (int e = 0; e < extensions; e++) begin
        int length_units = types[e] == 44 ? 0 : $urandom_range(0, 2);
        chain.push_back(8'(types[e + 1]));
        chain.push_back(8'(length_units));
        put_random(chain, 6 + 8 * length_units);
      end
      header.push_back(8'h60 | 8'($urandom_range(0, 15)));
      put_random(header, 3);
      put16(header, length_error == 1 ? chain.size() + segment.size() + $urandom_range(1, 64)
                                      : length_error == 2 ? $urandom_range(0, chain.size() + segment.size())
                                                          : chain.size() + segment.size());
      header.push_back(8'(extensions > 0 ? types[0] : protocol));
      header.push_back(8'($urandom));
      foreach (source[i]) header.push_back(source[i]);
      foreach (destination[i]) header.push_back(destination[i]);
      if ($urandom_range(0, 99) < 2) header[0] = 8'h45;
      foreach (header[i]) data.push_back(header[i]);
      foreach (chain[i]) data.push_back(chain[i]);
      foreach (segment[i]) data.push_back(segment[i]);
    end else begin
      kind = ethertype == 16'h0806 ? "ARP" : "other";
      put_random(data, 28 + payload % 64);
    end

    // Pad to the minimum frame, except for runts, then append the frame check sequence
    roll = $urandom_range(0, 99);
    if (roll < 4) begin
      int cut = $urandom_range(1, data.size());
      while (data.size() > cut) void'(data.pop_back());
      kind = {kind, ", cut"};
    end else if (roll < 8) begin
      kind = {kind, ", short"};
    end else begin
      while (data.size() < 60) data.push_back(8'h00);
    end
    begin
      bit [31:0] fcs = crc32(data);
      if ($urandom_range(0, 99) < 4) begin
        fcs ^= 32'h00800000;
        kind = {kind, ", bad FCS"};
      end
      for (int i = 0; i < 4; i++) data.push_back(8'(fcs >> (8 * i)));
    end
    if ($urandom_range(0, 99) < 3) begin
      f.error_word = $urandom_range(0, (data.size() + DATA_BYTES - 1) / DATA_BYTES - 1);
      kind = {kind, ", error strobe"};
    end
    f.data = data;
    f.kind = $sformatf("%s, %0d bytes", kind, data.size());
    return f;
  endfunction

  // Frame with given addresses and ports, for the hash figures
  function automatic Frame tuple_frame(input byte unsigned source[$], input byte unsigned destination[$],
                                       input int source_port, input int destination_port, input int protocol);
    Frame f = new;
    byte unsigned data[$], segment[$], header[$];
    bit [15:0] checksum;
    bit ipv6 = source.size() == 16;
    f.id = next_id++;
    f.error_word = -1;
    put_random(data, 12);
    put16(data, ipv6 ? 16'h86DD : 16'h0800);
    make_transport(segment, protocol, source, destination, 10, 0);
    if (protocol == 6) begin
      segment[0] = 8'(source_port >> 8);
      segment[1] = 8'(source_port);
      segment[2] = 8'(destination_port >> 8);
      segment[3] = 8'(destination_port);
    end
    if (ipv6) begin
      put16(header, 16'h6000);
      put16(header, 0);
      put16(header, segment.size());
      header.push_back(8'(protocol));
      header.push_back(8'd64);
    end else begin
      put16(header, 16'h4500);
      put16(header, 20 + segment.size());
      put16(header, 0);
      put16(header, 0);
      header.push_back(8'd64);
      header.push_back(8'(protocol));
      put16(header, 0);
    end
    foreach (source[i]) header.push_back(source[i]);
    foreach (destination[i]) header.push_back(destination[i]);
    if (!ipv6) begin
      checksum = ~fold(sum_bytes(header, 0, header.size()));
      header[10] = checksum[15:8];
      header[11] = checksum[7:0];
    end
    foreach (header[i]) data.push_back(header[i]);
    foreach (segment[i]) data.push_back(segment[i]);
    while (data.size() < 60) data.push_back(8'h00);
    begin
      bit [31:0] fcs = crc32(data);
      for (int i = 0; i < 4; i++) data.push_back(8'(fcs >> (8 * i)));
    end
    f.data = data;
    f.kind = "hash figure";
    return f;
  endfunction

  // Input port driver

  // Edges of the two domains, from the test clock in test mode. A process waiting here follows a switch of
  // clocks, which a wait on one clock would miss once that clock stops.
  event parse_tick, class_tick;

  always @(posedge clk) begin
    if (!on_test_clock) begin
      -> parse_tick;
      if (class_phase) -> class_tick;
    end
  end

  always @(posedge test_clk) begin
    if (on_test_clock) begin
      -> parse_tick;
      -> class_tick;
    end
  end

  task automatic parse_edge();
    @(parse_tick);
  endtask

  task automatic class_edge();
    @(class_tick);
  endtask

  function automatic logic [8*DATA_BYTES-1:0] word_data(input Frame f, input int word);
    logic [8*DATA_BYTES-1:0] data = '0;
    for (int b = 0; b < DATA_BYTES; b++)
      if (word * DATA_BYTES + b < f.data.size()) data[8*b +: 8] = f.data[word * DATA_BYTES + b];
    return data;
  endfunction

  // Drive one frame, starting just after a clock edge, and return at the edge that takes its last word
  task automatic drive_frame(input Frame f);
    int words = (f.data.size() + DATA_BYTES - 1) / DATA_BYTES;
    int start_epoch = reset_epoch, waited;
    bit interrupted = 0;
    for (int w = 0; w < words; w++) begin
      if ($urandom_range(0, 99) < input_idle_percent) begin
        #(DRIVE_DELAY) in_valid = 0;
        repeat ($urandom_range(1, 3)) parse_edge();
      end
      #(DRIVE_DELAY);
      in_valid = 1;
      in_data  = word_data(f, w);
      in_sop   = w == 0;
      in_eop   = w == words - 1;
      in_bytes = w == words - 1 ? BYTE_BITS'(f.data.size() % DATA_BYTES) : '0;
      in_error = w == f.error_word;
      waited = 0;
      forever begin
        parse_edge();
        if (in_ready) break;
        if (++waited > 200000) fail("input port never ready");
      end
      if (w == 0) start_epoch = reset_epoch;
      driver_mid_frame = w != words - 1;
      if (reset_epoch != start_epoch) begin
        interrupted = 1;
        if (driver_abandon) break;
      end
    end
    driver_mid_frame = 0;
    if (interrupted || reset_epoch != start_epoch) begin
      if (verbose) $display("%0t: frame %0d (%s) cut by a reset", $time, f.id, f.kind);
      return;
    end
    model_frame(f);
    expected.push_back(f);
    if (verbose) $display("%0t: frame %0d taken (%s)", $time, f.id, f.kind);
  endtask

  // Frames queued together follow each other with no idle cycle between them
  initial begin
    forever begin
      wait (send_list.size() > 0);
      driver_busy = 1;
      parse_edge();
      while (send_list.size() > 0) drive_frame(send_list.pop_front());
      #(DRIVE_DELAY);
      in_valid = 0;
      in_error = 0;
      driver_busy = 0;
    end
  end

  // Port checks during resets, and back-pressure
  always @(posedge clk) begin
    if (!on_test_clock) begin
      if (in_ready && (!rst_parse_n || !rst_class_n)) fail("input port ready during reset");
      if (!rst_class_n && (res_valid || mgmt_ready || mgmt_rvalid || class_phase))
        fail("result or management port active, or divided clock running, during class reset");
      if (in_valid && !in_ready) begin
        backpressure_run++;
        if (backpressure_run > backpressure_cycles) backpressure_cycles = backpressure_run;
      end else begin
        backpressure_run = 0;
      end
    end
  end

  // Result receiver

  function automatic string describe(input Frame f);
    string text;
    text = $sformatf("hash %08h queue %0d drop %0d hit %0d rule %0d flags %04h length %0d vlan %04h", f.hash, f.queue,
                     f.drop, f.rule_hit, f.rule, f.flags, f.length, f.vlan);
    return $sformatf("%s protocol %0d tos %02h ports %0d %0d tcp %02h l4 %0d", text, f.protocol, f.tos, f.source_port,
                     f.destination_port, f.tcp_flags, f.l4_offset);
  endfunction

  function automatic Frame sample_result();
    Frame r = new;
    r.hash = res_hash;
    r.queue = int'(res_queue);
    r.drop = res_drop;
    r.rule_hit = res_rule_hit;
    r.rule = int'(res_rule);
    r.flags = res_flags;
    r.length = res_length;
    r.vlan = res_vlan;
    r.protocol = res_protocol;
    r.tos = res_tos;
    r.source_port = res_source_port;
    r.destination_port = res_destination_port;
    r.tcp_flags = res_tcp_flags;
    r.l4_offset = res_l4_offset;
    return r;
  endfunction

  function automatic bit same_result(input Frame e, input Frame r);
    return e.hash == r.hash && e.queue == r.queue && e.drop == r.drop && e.rule_hit == r.rule_hit &&
           (!e.rule_hit || e.rule == r.rule) && e.flags == r.flags && e.length == r.length && e.vlan == r.vlan &&
           e.protocol == r.protocol && e.tos == r.tos && e.source_port == r.source_port &&
           e.destination_port == r.destination_port && e.tcp_flags == r.tcp_flags && e.l4_offset == r.l4_offset;
  endfunction

  // Count a delivered result as the classifier does
  function automatic void account(input Frame e);
    bit [7:0] bucket = e.hash[7:0];
    model_counters[0]++;
    if (e.flags[FLAG_FCS_ERROR]) model_counters[1]++;
    if (e.flags[FLAG_FRAME_ERROR]) model_counters[2]++;
    if (e.flags[FLAG_RUNT]) model_counters[3]++;
    if (e.flags[FLAG_L3_ERROR]) model_counters[4]++;
    if (e.flags[FLAG_IP_CHECKSUM_ERROR]) model_counters[5]++;
    if (e.flags[FLAG_L4_CHECKSUM_ERROR]) model_counters[6]++;
    if (e.drop) model_counters[7]++;
    if (e.rule_hit) model_hits[e.rule]++;
    if (model_stats_enable) begin
      model_bucket_packets[bucket]++;
      model_bucket_bytes[bucket] += e.length;
    end
  endfunction

  function automatic void match_result(input Frame r);
    while (expected.size() > 0) begin
      Frame e = expected[0];
      if (same_result(e, r)) begin
        void'(expected.pop_front());
        if (verbose) $display("%0t: frame %0d delivered: %s", $time, e.id, describe(r));
        account(e);
        total_delivered++;
        for (int i = 0; i < 16; i++) if (e.flags[i]) flag_seen[i]++;
        if (e.drop) drops_seen++;
        if (e.rule_hit) hits_seen++;
        return;
      end
      if (!e.may_lose) begin
        fail($sformatf("frame %0d (%s) gave %s, expected %s", e.id, e.kind, describe(r), describe(e)));
        return;
      end
      void'(expected.pop_front());
      total_lost++;
    end
    fail($sformatf("unexpected result %s", describe(r)));
  endfunction

  initial begin
    wait (clocks_ready);
    forever begin
      class_edge();
      if (res_valid && res_ready) match_result(sample_result());
      #(DRIVE_DELAY) res_ready = $urandom_range(0, 99) >= result_stall_percent;
    end
  end

  // Management port

  task automatic mgmt_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited = 0;
    class_edge();
    #(DRIVE_DELAY);
    mgmt_valid = 1;
    mgmt_write = write;
    mgmt_addr  = address;
    mgmt_wdata = data;
    do begin
      class_edge();
      if (++waited > 20000) fail($sformatf("management access to %02h not accepted", address));
    end while (!mgmt_ready);
    #(DRIVE_DELAY) mgmt_valid = 0;
    read_data = '0;
    if (!write) begin
      class_edge();
      if (!mgmt_rvalid) fail($sformatf("no read data for address %02h", address));
      read_data = mgmt_rdata;
    end
  endtask

  task automatic mgmt_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    mgmt_access(1, address, data, unused);
  endtask

  task automatic mgmt_read_register(input logic [7:0] address, output logic [31:0] data);
    mgmt_access(0, address, '0, data);
  endtask

  task automatic mgmt_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    mgmt_access(0, address, '0, data);
    if (data !== value) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
  endtask

  // Settings, written through the port and kept in the model
  function automatic void model_defaults();
    model_key = DEFAULT_KEY;
    model_stats_enable = 1;
    model_spread = 1;
    model_default_queue = 0;
    for (int r = 0; r < NUM_RULES; r++) begin
      model_rule_value[r] = '0;
      model_rule_mask[r] = '0;
      model_rule_enable[r] = 0;
      model_rule_drop[r] = 0;
      model_rule_queue[r] = 0;
    end
  endfunction

  function automatic void model_clear_counts();
    for (int i = 0; i < 8; i++) model_counters[i] = 0;
    for (int r = 0; r < NUM_RULES; r++) model_hits[r] = 0;
    for (int i = 0; i < BUCKETS; i++) begin
      model_bucket_packets[i] = 0;
      model_bucket_bytes[i] = 0;
    end
  endfunction

  task automatic write_control(input bit stats_enable, input bit spread, input int default_queue);
    mgmt_write_register(ADDRESS_CONTROL, {25'b0, 3'(default_queue), 2'b0, spread, stats_enable});
    model_stats_enable = stats_enable;
    model_spread = spread;
    model_default_queue = default_queue;
  endtask

  task automatic write_key(input logic [319:0] key);
    for (int w = 0; w < 10; w++) mgmt_write_register(ADDRESS_KEY + 8'(w), key[319 - 32 * w -: 32]);
    model_key = key;
  endtask

  task automatic write_rule(input int r, input logic [63:0] value, input logic [63:0] mask, input bit enable,
                            input bit drop, input int queue);
    mgmt_write_register(ADDRESS_RULE + 8'(4 * r), value[31:0]);
    mgmt_write_register(ADDRESS_RULE + 8'(4 * r + 1), value[63:32]);
    mgmt_write_register(ADDRESS_RULE + 8'(4 * r + 2), mask[31:0]);
    mgmt_write_register(ADDRESS_RULE + 8'(4 * r + 3), mask[63:32]);
    mgmt_write_register(ADDRESS_ACTION + 8'(r), 32'(enable) | 32'(drop) << 1 | 32'(queue) << 4);
    model_rule_value[r] = value;
    model_rule_mask[r] = mask;
    model_rule_enable[r] = enable;
    model_rule_drop[r] = drop;
    model_rule_queue[r] = queue;
  endtask

  // Rule keys: type bits (fragment, UDP, TCP, IPv6, IPv4, tag), VLAN ID, DSCP, protocol, ports
  function automatic logic [63:0] rule_key(input bit [5:0] types, input int vid, input int dscp, input int protocol,
                                           input int source_port, input int destination_port);
    return {types, 12'(vid), 6'(dscp), 8'(protocol), 16'(source_port), 16'(destination_port)};
  endfunction

  task automatic program_rules();
    logic [63:0] ports = 64'h0000_0000_0000_FFFF;
    for (int r = 0; r < NUM_RULES; r++) begin
      // The last rule always drops UDP to port 53, so that every run sees drops
      case (r == NUM_RULES - 1 ? 1 : $urandom_range(0, 5))
        0: write_rule(r, rule_key(6'b000100, 0, 0, 0, 0, 80), rule_key(6'b000100, 0, 0, 0, 0, 16'hFFFF), 1, 0,
                      $urandom_range(0, NUM_QUEUES - 1));
        1: write_rule(r, rule_key(6'b010000, 0, 0, 0, 0, 53), rule_key(6'b010000, 0, 0, 0, 0, 16'hFFFF), 1, 1,
                      $urandom_range(0, NUM_QUEUES - 1));
        2: write_rule(r, rule_key(6'b000001, 100, 0, 0, 0, 0), rule_key(6'b000001, 12'hFFF, 0, 0, 0, 0), 1,
                      $urandom_range(0, 1), $urandom_range(0, NUM_QUEUES - 1));
        3: write_rule(r, rule_key(6'b100000, 0, 0, 0, 0, 0), rule_key(6'b100000, 0, 0, 0, 0, 0), 1, 0,
                      $urandom_range(0, NUM_QUEUES - 1));
        4: write_rule(r, rule_key(6'b001000, 0, $urandom_range(0, 63), 0, 0, 0), rule_key(6'b001000, 0, 6'h38, 0, 0, 0),
                      1, 0, $urandom_range(0, NUM_QUEUES - 1));
        default: write_rule(r, {$urandom, $urandom}, {$urandom, $urandom} & ~ports, $urandom_range(0, 1), 0,
                            $urandom_range(0, NUM_QUEUES - 1));
      endcase
    end
  endtask

  // Checks of the counters and statistics against what was delivered
  task automatic check_counters(input string what);
    string names[8] = '{"packets", "FCS errors", "error strobes", "runts", "network header errors",
                        "IPv4 checksum errors", "transport checksum errors", "drops"};
    for (int i = 0; i < 8; i++)
      mgmt_expect(ADDRESS_COUNTERS + 8'(i), 32'(model_counters[i]), {what, " ", names[i]});
    for (int r = 0; r < NUM_RULES; r++)
      mgmt_expect(ADDRESS_HITS + 8'(r), 32'(model_hits[r]), $sformatf("%s hits of rule %0d", what, r));
  endtask

  task automatic stats_wait(input string what);
    logic [31:0] status;
    int waited = 0;
    do begin
      mgmt_read_register(ADDRESS_STATUS, status);
      if (++waited > 2000) fail({what, ": statistics stay busy"});
    end while (status[0]);
  endtask

  // Read every bucket, clearing it, and compare
  task automatic check_stats(input string what);
    logic [31:0] packets, bytes_low, bytes_high;
    longint packet_mask = (64'd1 << PACKET_COUNT_BITS) - 1, byte_mask = (64'd1 << BYTE_COUNT_BITS) - 1;
    int used = 0;
    stats_wait(what);
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      mgmt_write_register(ADDRESS_STATS_SELECT, 32'h100 | 32'(bucket));
      stats_wait(what);
      mgmt_read_register(ADDRESS_STATS_FIRST, packets);
      mgmt_read_register(ADDRESS_STATS_FIRST + 8'd1, bytes_low);
      mgmt_read_register(ADDRESS_STATS_FIRST + 8'd2, bytes_high);
      if (longint'(packets) != (model_bucket_packets[bucket] & packet_mask) ||
          {bytes_high, bytes_low} != 64'(model_bucket_bytes[bucket] & byte_mask))
        fail($sformatf("%s: bucket %0d holds %0d packets, %0d bytes, expected %0d and %0d", what, bucket, packets,
                       {bytes_high, bytes_low}, model_bucket_packets[bucket], model_bucket_bytes[bucket]));
      if (model_bucket_packets[bucket] > 0) used++;
      model_bucket_packets[bucket] = 0;
      model_bucket_bytes[bucket] = 0;
    end
    $display("%s: statistics match in all %0d buckets, %0d of them used", what, BUCKETS, used);
  endtask

  // Sequencing helpers

  function automatic int pending_due();
    int count = 0;
    foreach (expected[i]) if (!expected[i].may_lose) count++;
    return count;
  endfunction

  task automatic send(input Frame f);
    send_list.push_back(f);
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (send_list.size() > 0 || driver_busy) begin
      parse_edge();
      if (++waited > 2000000) fail("input driver stuck");
    end
  endtask

  task automatic drain(input string what);
    int waited = 0, quiet = 0;
    wait_sent();
    while (pending_due() > 0) begin
      parse_edge();
      if (++waited > 400000) fail($sformatf("%s: %0d frames never delivered", what, pending_due()));
    end
    last_due_time = $realtime;
    // Give results that may have been lost time to appear before dropping them
    while (quiet < 400) begin
      parse_edge();
      quiet = res_valid ? 0 : quiet + 1;
    end
    total_lost += expected.size();
    expected.delete();
  endtask

  task automatic random_traffic(input int count, input int max_payload, input string what);
    for (int i = 0; i < count; i++) send(random_frame(max_payload));
    drain(what);
  endtask

  // Resets

  // A parse reset loses every record not yet in the result register, which holds at most the oldest
  function automatic void model_parse_reset();
    reset_epoch++;
    while (expected.size() > 1) begin
      void'(expected.pop_back());
      total_lost++;
    end
    if (expected.size() == 1) expected[0].may_lose = 1;
  endfunction

  function automatic void model_class_reset();
    reset_epoch++;
    total_lost += expected.size();
    expected.delete();
    model_defaults();
    model_clear_counts();
  endfunction

  // Reset one domain between clock edges, then try the ports in the first cycle after release
  task automatic reset_domain(input int domain, input int hold_cycles);
    int waited = 0;
    @(posedge clk);
    #(parse_period / 3);
    if (domain == 0) begin
      rst_parse_n = 0;
      model_parse_reset();
    end else begin
      rst_class_n = 0;
      model_class_reset();
    end
    if (verbose) $display("%0t: %s reset asserted", $time, domain == 0 ? "parse" : "class");
    if (domain == 0) mgmt_expect(ADDRESS_CONTROL, {25'b0, 3'(model_default_queue), 2'b0, model_spread, model_stats_enable},
                                 "management during parse reset");
    if (send_list.size() == 0 && !driver_busy) send(random_frame(40));
    wait (in_valid);
    repeat (hold_cycles) @(posedge clk);
    #(parse_period / 5);
    if (domain == 0) rst_parse_n = 1;
    else             rst_class_n = 1;
    @(posedge clk);
    if (in_ready) fail("input port ready in the first cycle after reset");
    if (!in_valid) fail("no input offered in the first cycle after reset");
    if (domain == 1) begin
      // Offer a management read before the first divided-clock edge, which must not take it
      #(DRIVE_DELAY);
      mgmt_valid = 1;
      mgmt_write = 0;
      mgmt_addr  = ADDRESS_KEY;
      do begin
        @(posedge clk);
        if (++waited > 100) fail("divided clock not running after class reset");
      end while (!class_phase);
      if (mgmt_ready) fail("management port ready in the first cycle after class reset");
      mgmt_expect(ADDRESS_KEY, DEFAULT_KEY[319 -: 32], "hash key after class reset");
    end
  endtask

  // Tests

  // Start with the resets released, because a simulator that starts every net at zero would see no falling
  // edge on a reset that is low from the start, and registers with a reset value other than zero would miss it
  task automatic power_on();
    repeat (20) @(posedge clk);
    #(parse_period / 3);
    rst_parse_n = 0;
    rst_class_n = 0;
    tcr_rst_n = 0;
    repeat (5) @(posedge clk);
    tcr_rst_n = 1;
    #(1100) rst_class_n = 1;
    #(2300) rst_parse_n = 1;
    repeat (20) @(posedge clk);
    model_defaults();
    model_clear_counts();
  endtask

  task automatic test_hash_figures();
    byte unsigned source[$], destination[$];
    Frame f;
    // Source, destination and ports of the first two IPv4 rows and the first IPv6 row
    int unsigned v4_source [2] = '{32'h420995BB, 32'hC75C6F02};
    int unsigned v4_destination [2] = '{32'hA18E6450, 32'h41458C53};
    int v4_source_port [2] = '{2794, 14230};
    int v4_destination_port [2] = '{1766, 4739};
    bit [31:0] v4_addresses_only [2] = '{32'h323e8fc2, 32'hd718262a};
    bit [31:0] v4_with_tcp [2] = '{32'h51ccc178, 32'hc626b0ea};
    logic [127:0] v6_source = 128'h3ffe2501_02001fff_00000000_00000007;
    logic [127:0] v6_destination = 128'h3ffe2501_02000003_00000000_00000001;

    $display("hash: figures from the published verification table, default key");
    for (int w = 0; w < 10; w++) mgmt_expect(ADDRESS_KEY + 8'(w), DEFAULT_KEY[319 - 32 * w -: 32], "hash key after reset");
    for (int row = 0; row < 2; row++) begin
      source.delete();
      destination.delete();
      for (int k = 3; k >= 0; k--) begin
        source.push_back(8'(v4_source[row] >> (8 * k)));
        destination.push_back(8'(v4_destination[row] >> (8 * k)));
      end
      f = tuple_frame(source, destination, v4_source_port[row], v4_destination_port[row], 6);
      send(f);
      wait_sent();
      if (f.hash != v4_with_tcp[row]) fail($sformatf("model hash %08h, published %08h", f.hash, v4_with_tcp[row]));
      f = tuple_frame(source, destination, 0, 0, 1);
      send(f);
      wait_sent();
      if (f.hash != v4_addresses_only[row])
        fail($sformatf("model hash %08h, published %08h", f.hash, v4_addresses_only[row]));
    end
    if (IPV6) begin
      source.delete();
      destination.delete();
      for (int k = 15; k >= 0; k--) begin
        source.push_back(v6_source[8*k +: 8]);
        destination.push_back(v6_destination[8*k +: 8]);
      end
      f = tuple_frame(source, destination, 2794, 1766, 6);
      send(f);
      wait_sent();
      if (f.hash != 32'h40207d3d) fail($sformatf("model hash %08h, published 40207d3d", f.hash));
      f = tuple_frame(source, destination, 0, 0, 58);
      send(f);
      wait_sent();
      if (f.hash != 32'h2cc18cd5) fail($sformatf("model hash %08h, published 2cc18cd5", f.hash));
    end
    drain("hash figures");
  endtask

  task automatic test_traffic();
    logic [319:0] key;
    test_hash_figures();

    $display("traffic: %0d random frames, stalls on both sides", TRAFFIC_FRAMES);
    random_traffic(TRAFFIC_FRAMES, 200, "traffic");
    $display("traffic: delivered %0d", total_delivered);
    check_counters("traffic");
    check_stats("traffic");

    $display("traffic: rules, a new key and queues by default");
    program_rules();
    for (int w = 0; w < 10; w++) key[319 - 32 * w -: 32] = $urandom;
    write_key(key);
    write_control(1, 0, $urandom_range(0, NUM_QUEUES - 1));
    for (int r = 0; r < NUM_RULES; r++)
      mgmt_expect(ADDRESS_RULE + 8'(4 * r + 3), model_rule_mask[r][63:32], "rule read back");
    mgmt_expect(ADDRESS_KEY + 8'd9, key[31:0], "key read back");
    random_traffic(TRAFFIC_FRAMES / 2, 100, "rules");
    check_counters("rules");
    check_stats("rules");

    $display("traffic: results stalled, input back-pressured");
    backpressure_cycles = 0;
    result_stall_percent = 100;
    for (int i = 0; i < 20; i++) send(random_frame(20));
    begin
      int waited = 0;
      while (backpressure_cycles < 200) begin
        @(posedge clk);
        if (++waited > 100000) fail($sformatf("input never back-pressured (%0d cycles)", backpressure_cycles));
      end
    end
    result_stall_percent = 20;
    drain("backpressure");
    $display("traffic: input held off for %0d parse cycles with the results stalled", backpressure_cycles);

    // Minimum frames back to back must pass at one word a cycle, because the hash takes as many divided-clock
    // cycles as such a frame gives
    $display("traffic: minimum frames at one word a cycle");
    input_idle_percent = 0;
    result_stall_percent = 0;
    repeat (20) @(posedge clk);
    backpressure_cycles = 0;
    for (int i = 0; i < 100; i++) begin
      byte unsigned source[$], destination[$];
      Frame f;
      for (int k = 0; k < 4; k++) begin
        source.push_back(8'($urandom));
        destination.push_back(8'($urandom));
      end
      f = tuple_frame(source, destination, 0, 0, 17);
      if (f.data.size() != 64) fail($sformatf("minimum frame of %0d bytes", f.data.size()));
      send(f);
    end
    drain("minimum frames");
    if (backpressure_cycles > 0) fail($sformatf("minimum frames held off for %0d cycles", backpressure_cycles));
    input_idle_percent = 20;
    result_stall_percent = 20;

    $display("traffic: short frames back to back, statistics off");
    write_control(0, 1, 0);
    input_idle_percent = 0;
    result_stall_percent = 0;
    for (int i = 0; i < 200; i++) send(random_frame(0));
    drain("short frames");
    input_idle_percent = 20;
    result_stall_percent = 20;
    write_control(1, 1, 0);
    check_counters("short frames");
    check_stats("short frames");

    // Every result flag, a rule hit and a drop must have been seen, or the run checked less than it claims
    $display("traffic: flags seen %s, rule hits %0d, drops %0d", flag_summary(), hits_seen, drops_seen);
    for (int i = 0; i < 16; i++)
      if (flag_seen[i] == 0 && (IPV6 || (i != FLAG_IPV6 && i != FLAG_EXTENSION_LIMIT)))
        fail($sformatf("traffic: result flag %0d never seen", i));
    if (hits_seen == 0 || drops_seen == 0) fail("traffic: no rule hit or no drop seen");
  endtask

  function automatic string flag_summary();
    string names[16] = '{"tag", "double tag", "IPv4", "IPv6", "TCP", "UDP", "fragment", "transport", "FCS error",
                         "error strobe", "runt", "network error", "IPv4 checksum error", "checksum checked",
                         "checksum error", "extension limit"};
    string text = "";
    for (int i = 0; i < 16; i++) begin
      if (i > 0) text = {text, ", "};
      text = {text, names[i], " ", $sformatf("%0d", flag_seen[i])};
    end
    return text;
  endfunction

  task automatic test_resets();
    string names[2] = '{"parse", "class"};
    for (int domain = 0; domain < 2; domain++) begin
      $display("resets: %s reset while idle", names[domain]);
      program_rules();
      reset_domain(domain, 20);
      random_traffic(20, 100, {names[domain], " idle reset"});
      check_counters({names[domain], " idle reset"});

      for (int round = 0; round < 4; round++) begin
        $display("resets: %s reset in mid-traffic, round %0d", names[domain], round + 1);
        driver_abandon = round % 2 == 0;
        result_stall_percent = round < 2 ? 20 : 90;
        for (int i = 0; i < 60; i++) send(random_frame(150));
        repeat ($urandom_range(300, 900)) @(posedge clk);
        wait (driver_mid_frame);
        reset_domain(domain, $urandom_range(3, 30));
        result_stall_percent = 20;
        drain({names[domain], " mid-traffic reset"});
        driver_abandon = 0;
        check_counters({names[domain], " mid-traffic reset"});
      end
      check_stats({names[domain], " resets"});
    end
    $display("resets: delivered %0d, lost to resets %0d", total_delivered, total_lost);
  endtask

  task automatic tcr_load(input logic [3:0] value, input logic [3:0] previous, input string what);
    logic [3:0] seen;
    for (int i = 0; i < 4; i++) begin
      tcr_di = value[i];
      seen[i] = tcr_do;
      #(tcr_period / 2) tcr_clk = 1;
      #(tcr_period - tcr_period / 2) tcr_clk = 0;
    end
    tcr_update = 1;
    #(tcr_period / 2) tcr_clk = 1;
    #(tcr_period - tcr_period / 2) tcr_clk = 0;
    tcr_update = 0;
    if (seen !== previous) fail($sformatf("%s: tcr_do read back %b, expected %b", what, seen, previous));
    repeat (4) @(posedge test_clk);
  endtask

  task automatic test_tcr();
    $display("tcr: reset to functional mode");
    tcr_rst_n = 0;
    #(tcr_period) tcr_rst_n = 1;
    repeat (10) @(posedge clk);
    if (!in_ready || !mgmt_ready) fail("tcr: ports closed in functional mode");

    $display("tcr: output hold");
    tcr_load(4'b1000, 4'b0000, "output hold");
    repeat (4) @(posedge clk);
    if (in_ready || res_valid || mgmt_ready || mgmt_rvalid || class_phase) fail("tcr: output hold leaves a port active");

    $display("tcr: input hold");
    tcr_load(4'b0100, 4'b1000, "input hold");
    if (!in_ready || !mgmt_ready) fail("tcr: input hold closed an output");
    class_edge();
    #(DRIVE_DELAY);
    mgmt_valid = 1;
    mgmt_write = 1;
    mgmt_addr  = ADDRESS_CONTROL;
    mgmt_wdata = '0;
    class_edge();
    #(DRIVE_DELAY) mgmt_valid = 0;
    // A one-word frame offered now must leave no result, which the receiver would report as unexpected
    in_valid = 1;
    in_sop = 1;
    in_eop = 1;
    in_bytes = '0;
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY) in_valid = 0;
    tcr_load(4'b0000, 4'b0100, "functional");
    mgmt_expect(ADDRESS_CONTROL, 32'h3, "tcr: write during input hold");
    repeat (200) @(posedge clk);

    $display("tcr: test mode on the test clock with every reset asserted");
    tcr_load(4'b0010, 4'b0000, "test mode");
    functional_clock = 0;
    on_test_clock = 1;
    rst_parse_n = 0;
    rst_class_n = 0;
    repeat (10) @(posedge test_clk);
    if (!mgmt_ready || !in_ready) fail("tcr: resets not held off in test mode");
    mgmt_write_register(ADDRESS_KEY + 8'd3, 32'h12345678);
    model_key[319 - 96 -: 32] = 32'h12345678;
    mgmt_expect(ADDRESS_KEY + 8'd3, 32'h12345678, "tcr: register access on the test clock");
    mgmt_expect(ADDRESS_KEY + 8'd2, DEFAULT_KEY[319 - 64 -: 32], "tcr: neighbouring key word on the test clock");
    for (int i = 0; i < 10; i++) send(random_frame(60));
    drain("tcr: frames on the test clock");

    $display("tcr: shift mode");
    tcr_load(4'b1111, 4'b0010, "shift mode");
    if (in_ready || mgmt_ready || res_valid) fail("tcr: shift mode leaves a port active");

    $display("tcr: asynchronous reset back to functional mode");
    tcr_rst_n = 0;
    #(tcr_period / 3) tcr_rst_n = 1;
    on_test_clock = 0;
    functional_clock = 1;
    repeat (10) @(posedge clk);
    if (in_ready || mgmt_ready) fail("tcr: functional resets not effective after leaving test mode");
    model_class_reset();
    tcr_load(4'b0000, 4'b0000, "after reset");
    #(1300) rst_class_n = 1;
    #(900) rst_parse_n = 1;
    repeat (40) @(posedge clk);
    mgmt_expect(ADDRESS_KEY + 8'd3, DEFAULT_KEY[319 - 96 -: 32], "tcr: key after functional reset");
    random_traffic(30, 100, "after test mode");
    check_counters("after test mode");
  endtask

  task automatic test_workload();
    realtime start = $realtime;
    $display("workload: %0d random frames, stalls on both sides", WORKLOAD_FRAMES);
    program_rules();
    random_traffic(WORKLOAD_FRAMES, 200, "workload");
    $display("workload: delivered %0d", total_delivered);
    check_counters("workload");

    // Give the traffic's span for the power window, which leaves out power-on and the drain's idle tail
    $display("FIGURE workload_start_ns %.1f", start / 1000.0);
    $display("FIGURE workload_end_ns %.1f", last_due_time / 1000.0);
  endtask

  // Read one clock period in ps
  function automatic int period_plusarg(input string name, input int period);
    string text;
    bit digits;
    if (!$value$plusargs({name, "=%s"}, text)) return period;
    digits = text.len() > 0 && text.len() < 10;
    foreach (text[i]) if (text[i] < "0" || text[i] > "9") digits = 0;
    if (!digits || text.atoi() < 4 * DRIVE_DELAY) begin
      fail($sformatf("+%s=%s must be a whole number of ps from %0d to 999999999", name, text, 4 * DRIVE_DELAY));
      return period;
    end
    return text.atoi();
  endfunction

  initial begin
    wait (clocks_ready);
    #(WATCHDOG_CYCLES * parse_period);
    fail("watchdog expired");
  end

  initial begin
    string configuration;
    configuration = REDUCED ? "reduced" : "full";
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    verbose = $test$plusargs("verbose");

    parse_period = period_plusarg("clk_ps", parse_period);
    test_period = period_plusarg("test_clk_ps", test_period);
    tcr_period = period_plusarg("tcr_clk_ps", tcr_period);
    clocks_ready = 1;

    $display("bench: %s configuration, test %s", configuration, test_name);
    $display("bench: periods clk %0d, test_clk %0d, tcr_clk %0d ps", parse_period, test_period, tcr_period);
    if (test_name != "traffic" && test_name != "resets" && test_name != "tcr" && test_name != "workload" &&
        test_name != "all")
      fail({"unknown test ", test_name});
    power_on();
    if (test_name == "workload") test_workload();
    if (test_name == "traffic" || test_name == "all") test_traffic();
    if (test_name == "resets" || test_name == "all") test_resets();
    if (test_name == "tcr" || test_name == "all") test_tcr();
    $display("bench: %0d frames delivered, %0d lost to resets", total_delivered, total_lost);
    passed = !failed;
    $finish;
  end

endmodule

module header_parser_tb;
  localparam int DATA_BYTES = 4;
  localparam int NUM_RULES = 8;
  localparam int NUM_QUEUES = 8;
  localparam int NUM_SCAN_CHAINS = 12;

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

  header_parser dut (.*);

  hp_bench #(
    .REDUCED        (1'b0),
    .DATA_BYTES     (DATA_BYTES),
    .NUM_RULES      (NUM_RULES),
    .NUM_QUEUES     (NUM_QUEUES),
    .EXTENSION_LIMIT(3),
    .NUM_SCAN_CHAINS(NUM_SCAN_CHAINS)
  ) u_bench (.*);
endmodule
