// Frame parser

module hp_parser
  import hp_pkg::*;
#(
  parameter int DATA_BYTES = 4,
  parameter bit IPV6 = 1'b1,
  parameter int EXTENSION_LIMIT = 3,
  localparam int BYTE_BITS = $clog2(DATA_BYTES),
  localparam int DATA_WIDTH = 8 * DATA_BYTES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  port_valid,
  output logic                  port_ready,
  input  logic [DATA_WIDTH-1:0] port_data,
  input  logic                  port_sop,
  input  logic                  port_eop,
  input  logic [BYTE_BITS-1:0]  port_bytes,
  input  logic                  port_error,

  output logic                  record_valid,
  input  logic                  record_ready,
  output record_t               record
);

  // The walk takes at most one extension header a word, which holds for words of up to eight bytes
  if (DATA_BYTES != 2 && DATA_BYTES != 4 && DATA_BYTES != 8) begin : gen_width_check
    $error("hp_parser: DATA_BYTES must be 2, 4 or 8");
  end

  localparam int WINDOW_FIRST = 12;
  localparam int WINDOW_LAST = 61;
  localparam int PAIRS = DATA_BYTES / 2;
  localparam int COUNT_BITS = $clog2(EXTENSION_LIMIT + 1);
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Bytes of the transport header that are kept: ports, UDP checksum, TCP flags
  localparam int TRANSPORT_KEPT = 7;
  localparam int TRANSPORT_OFFSET [TRANSPORT_KEPT] = '{0, 1, 2, 3, 6, 7, 13};

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] result;
    result = value;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      result = (result >> 1) ^ ((result[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
    return result;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [16:0] partial;
    partial = 17'(sum[15:0]) + 17'(sum[31:16]);
    partial = 17'(partial[15:0]) + 17'(partial[16]);
    return partial[15:0];
  endfunction

  function automatic logic extension(input logic [7:0] next_header);
    return next_header == 8'd0 || next_header == 8'd43 || next_header == 8'd60;
  endfunction

  // Word position
  logic                 in_frame;
  logic [15:0]          next_position, position;
  logic                 take, finish;
  logic [BYTE_BITS:0]   valid_bytes;
  logic [16:0]          frame_bytes;
  logic [7:0]           lane [DATA_BYTES];

  assign port_ready  = record_ready;
  assign take        = port_valid && port_ready && (port_sop || in_frame);
  assign finish      = take && port_eop;
  assign position    = port_sop ? '0 : next_position;
  assign valid_bytes = (port_eop && port_bytes != '0) ? {1'b0, port_bytes} : (BYTE_BITS + 1)'(DATA_BYTES);
  assign frame_bytes = 17'(position) + 17'(valid_bytes);

  // Read bytes past the end of the frame as zero
  always_comb begin
    for (int i = 0; i < DATA_BYTES; i++)
      lane[i] = i < int'(valid_bytes) ? port_data[8*i +: 8] : 8'h00;
  end

  function automatic logic in_word(input logic [16:0] offset, input logic [15:0] word_position);
    return offset[16:BYTE_BITS] == {1'b0, word_position[15:BYTE_BITS]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      next_position <= '0;
    end else if (take) begin
      in_frame      <= !port_eop;
      next_position <= position > 16'hFFFF - 16'(DATA_BYTES) ? 16'hFFFF : position + 16'(DATA_BYTES);
    end
  end

  // Header window at fixed offsets, cleared at the start of a frame and seen through to the current word
  logic [7:0] window_q [WINDOW_FIRST:WINDOW_LAST];
  logic [7:0] window   [WINDOW_FIRST:WINDOW_LAST];

  always_comb begin
    for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
      if (in_word(17'(offset), position)) window[offset] = lane[offset % DATA_BYTES];
      else                                window[offset] = port_sop ? 8'h00 : window_q[offset];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) window_q[offset] <= 8'h00;
    end else if (take) begin
      window_q <= window;
    end
  end

  // Tags and the network header
  logic [15:0] outer_type, inner_type, third_type, ethertype;
  logic        vlan, double_tag, ipv4_type, ipv6_type;
  logic [16:0] l3_base;
  logic [7:0]  l3 [40];

  assign outer_type = {window[12], window[13]};
  assign inner_type = {window[16], window[17]};
  assign third_type = {window[20], window[21]};
  assign vlan       = outer_type == 16'h8100 || outer_type == 16'h88A8;
  assign double_tag = vlan && inner_type == 16'h8100;
  assign ethertype  = !vlan ? outer_type : !double_tag ? inner_type : third_type;
  assign ipv4_type  = ethertype == 16'h0800;
  assign ipv6_type  = IPV6 && ethertype == 16'h86DD;
  assign l3_base    = double_tag ? 17'd22 : vlan ? 17'd18 : 17'd14;

  always_comb begin
    for (int k = 0; k < 40; k++) l3[k] = double_tag ? window[22 + k] : vlan ? window[18 + k] : window[14 + k];
  end

  logic [3:0]  version, header_words;
  logic [15:0] total_length, payload_length;
  logic [16:0] header_end, ip_end;

  assign version        = l3[0][7:4];
  assign header_words   = l3[0][3:0];
  assign total_length   = {l3[2], l3[3]};
  assign payload_length = {l3[4], l3[5]};
  assign header_end     = l3_base + {11'b0, header_words, 2'b00};
  assign ip_end         = ipv4_type ? l3_base + 17'(total_length) : l3_base + 17'd40 + 17'(payload_length);

  // Walk the IPv6 extension headers, at most one a word, because each is at least eight bytes long
  logic                  walk_started_q, walk_routed_q;
  logic [16:0]           walk_offset_q;
  logic [7:0]            walk_header_q;
  logic [COUNT_BITS-1:0] walk_count_q;

  logic                  started, routed, step, final_routed;
  logic [16:0]           header_offset, step_offset, final_offset;
  logic [7:0]            next_header, step_header, step_length, final_header;
  logic [COUNT_BITS-1:0] count, final_count;
  logic [BYTE_BITS-1:0]  header_lane;

  assign started       = !port_sop && walk_started_q;
  assign header_offset = started ? walk_offset_q : l3_base + 17'd40;
  assign next_header   = started ? walk_header_q : l3[6];
  assign count         = started ? walk_count_q : '0;
  assign routed        = started && walk_routed_q;
  assign header_lane   = header_offset[BYTE_BITS-1:0];
  assign step          = ipv6_type && extension(next_header) && int'(count) < EXTENSION_LIMIT &&
                         in_word(header_offset, position) && header_offset < frame_bytes;

  // The header and its length byte share a word, because the offset keeps the parity of the network header
  assign step_header  = lane[header_lane];
  assign step_length  = lane[header_lane + 1'b1];
  assign step_offset  = header_offset + {6'b0, step_length, 3'b000} + 17'd8;
  assign final_offset = step ? step_offset : header_offset;
  assign final_header = step ? step_header : next_header;
  assign final_count  = count + COUNT_BITS'(step);
  assign final_routed = routed || (step && next_header == 8'd43);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_started_q <= 1'b0;
      walk_routed_q  <= 1'b0;
      walk_offset_q  <= '0;
      walk_header_q  <= '0;
      walk_count_q   <= '0;
    end else if (take) begin
      walk_started_q <= started || step;
      walk_routed_q  <= final_routed;
      walk_offset_q  <= final_offset;
      walk_header_q  <= final_header;
      walk_count_q   <= final_count;
    end
  end

  // Keep transport header bytes as their words pass
  logic [16:0] transport_base;
  logic [7:0]  transport_q [TRANSPORT_KEPT];
  logic [7:0]  transport   [TRANSPORT_KEPT];

  assign transport_base = ipv4_type ? header_end : header_offset;

  always_comb begin
    for (int i = 0; i < TRANSPORT_KEPT; i++) begin
      logic [16:0] offset;
      offset = transport_base + 17'(TRANSPORT_OFFSET[i]);
      if (in_word(offset, position)) transport[i] = lane[offset[BYTE_BITS-1:0]];
      else                           transport[i] = port_sop ? 8'h00 : transport_q[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TRANSPORT_KEPT; i++) transport_q[i] <= 8'h00;
    end else if (take) begin
      transport_q <= transport;
    end
  end

  // Sum the IPv4 header, and the addresses and transport segment for its checksum
  logic        transport_reached;
  logic [31:0] ip_sum_q, transport_sum_q, ip_sum, transport_sum;

  assign transport_reached = ipv4_type || (ipv6_type && !extension(next_header));

  always_comb begin
    ip_sum        = port_sop ? '0 : ip_sum_q;
    transport_sum = port_sop ? '0 : transport_sum_q;
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [16:0] offset;
      logic [15:0] value;
      logic        address;
      offset = 17'(position) + 17'(2 * pair);
      value  = {lane[2 * pair], lane[2 * pair + 1]};
      if (ipv4_type && offset >= l3_base && offset < header_end) ip_sum += 32'(value);
      address = ipv4_type ? offset >= l3_base + 17'd12 && offset < l3_base + 17'd20
                          : ipv6_type && offset >= l3_base + 17'd8 && offset < l3_base + 17'd40;
      if (address) begin
        transport_sum += 32'(value);
      end else if (transport_reached && offset >= transport_base && offset < ip_end) begin
        // An odd segment ends with a padding byte of zero
        transport_sum += 32'(offset + 17'd1 < ip_end ? value : {value[15:8], 8'h00});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_sum_q        <= '0;
      transport_sum_q <= '0;
    end else if (take) begin
      ip_sum_q        <= ip_sum;
      transport_sum_q <= transport_sum;
    end
  end

  // Frame check sequence and error strobe
  logic [31:0] crc_q, crc;
  logic        error_q, error;

  always_comb begin
    crc = port_sop ? 32'hFFFFFFFF : crc_q;
    for (int i = 0; i < DATA_BYTES; i++)
      if (i < int'(valid_bytes)) crc = crc_byte(crc, lane[i]);
  end

  assign error = (!port_sop && error_q) || port_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q   <= 32'hFFFFFFFF;
      error_q <= 1'b0;
    end else if (take) begin
      crc_q   <= crc;
      error_q <= error;
    end
  end

  // Judge the frame at its last word
  logic        ipv4_bad, ipv6_bad, ipv4, ipv6, fragment, extension_limit, transport_ok, tcp, udp, l4_valid;
  logic        checksum_done;
  logic [16:0] l4_base;
  logic [7:0]  protocol;
  logic [31:0] pseudo_sum;

  assign ipv4_bad = ipv4_type && (version != 4'd4 || header_words < 4'd5 ||
                                  total_length < {10'b0, header_words, 2'b00} || ip_end + 17'd4 > frame_bytes);
  assign ipv6_bad = ipv6_type && (version != 4'd6 || ip_end + 17'd4 > frame_bytes || final_offset > ip_end);
  assign ipv4     = ipv4_type && !ipv4_bad;
  assign ipv6     = ipv6_type && !ipv6_bad;
  assign fragment = ipv4 ? l3[6][5] || {l3[6][4:0], l3[7]} != '0 : ipv6 && final_header == 8'd44;
  assign extension_limit = ipv6 && extension(final_header);

  assign l4_base      = ipv4 ? header_end : final_offset;
  assign protocol     = ipv4 ? l3[9] : ipv6 ? final_header : 8'h00;
  assign transport_ok = (ipv4 || ipv6) && !fragment && !extension_limit;
  assign tcp          = transport_ok && protocol == 8'd6 && l4_base + 17'd20 <= ip_end;
  assign udp          = transport_ok && protocol == 8'd17 && l4_base + 17'd8 <= ip_end;
  assign l4_valid     = tcp || udp;

  // A routing header may name another final destination, so such segments are not checked
  assign checksum_done = l4_valid && !(ipv6 && final_routed) && !(ipv4 && udp && {transport[4], transport[5]} == 16'h0000);
  assign pseudo_sum    = transport_sum + 32'(protocol) + 32'(16'(ip_end - l4_base));

  logic [15:0]  flags;
  logic [7:0]   tos;
  logic [127:0] source, destination;

  always_comb begin
    flags                         = '0;
    flags[FLAG_VLAN]              = vlan;
    flags[FLAG_DOUBLE_TAG]        = double_tag;
    flags[FLAG_IPV4]              = ipv4;
    flags[FLAG_IPV6]              = ipv6;
    flags[FLAG_TCP]               = tcp;
    flags[FLAG_UDP]               = udp;
    flags[FLAG_FRAGMENT]          = fragment;
    flags[FLAG_L4_VALID]          = l4_valid;
    flags[FLAG_FCS_ERROR]         = crc != CRC_RESIDUE;
    flags[FLAG_FRAME_ERROR]       = error;
    flags[FLAG_RUNT]              = frame_bytes < 17'd64;
    flags[FLAG_L3_ERROR]          = ipv4_bad || ipv6_bad;
    flags[FLAG_IP_CHECKSUM_ERROR] = ipv4 && fold(ip_sum) != 16'hFFFF;
    flags[FLAG_L4_CHECKSUM_DONE]  = checksum_done;
    flags[FLAG_L4_CHECKSUM_ERROR] = checksum_done && fold(pseudo_sum) != 16'hFFFF;
    flags[FLAG_EXTENSION_LIMIT]   = extension_limit;
  end

  always_comb begin
    tos         = '0;
    source      = '0;
    destination = '0;
    if (ipv4) begin
      tos         = l3[1];
      source      = {96'b0, l3[12], l3[13], l3[14], l3[15]};
      destination = {96'b0, l3[16], l3[17], l3[18], l3[19]};
    end else if (ipv6) begin
      tos = {l3[0][3:0], l3[1][7:4]};
      for (int k = 0; k < 16; k++) begin
        source[8*(15-k) +: 8]      = l3[8 + k];
        destination[8*(15-k) +: 8] = l3[24 + k];
      end
    end
  end

  assign record = '{
    flags:            flags,
    length:           frame_bytes[16] ? 16'hFFFF : frame_bytes[15:0],
    vlan_tci:         vlan ? {window[14], window[15]} : 16'h0000,
    protocol:         protocol,
    tos:              tos,
    source:           source,
    destination:      destination,
    source_port:      l4_valid ? {transport[0], transport[1]} : 16'h0000,
    destination_port: l4_valid ? {transport[2], transport[3]} : 16'h0000,
    tcp_flags:        tcp ? transport[6] : 8'h00,
    l4_offset:        l4_valid ? l4_base[15:0] : 16'h0000
  };

  assign record_valid = finish;

endmodule
