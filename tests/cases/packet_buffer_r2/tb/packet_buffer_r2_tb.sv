// Packet buffer testbench, second revision

class Packet;
  int          id;
  int          queue;
  int          length;
  int          error_word;
  bit          good;
  bit          may_lose;
  int          transmit_reset;
  int          line_position;
  longint      last_word;
  byte unsigned payload[$];
endclass

module pb_bench #(
  parameter int DATA_WIDTH = 128,
  parameter int NUM_QUEUES = 9,
  parameter int MAX_PACKET_WORDS = 16,
  parameter int FIFO_DEPTH = 16,
  parameter int REGION_WORDS = 16,
  parameter int NUM_SCAN_CHAINS = 16,
  parameter int MAX_OUTSTANDING = 2,
  parameter int TRAFFIC_PACKETS = 1500,
  parameter int WORKLOAD_PACKETS = 300,
  localparam int BYTES = DATA_WIDTH / 8,
  localparam int BYTE_BITS = $clog2(BYTES),
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES)
) (
  output logic                       clk_ing = 0, clk_core = 0, clk_tx = 0, test_clk = 0, tcr_clk = 0,
  output logic                       rst_ing_n = 0, rst_core_n = 0, rst_tx_n = 0, tcr_rst_n = 0,
  output logic                       ing_valid = 0, ing_sop = 0, ing_eop = 0, ing_error = 0,
  output logic [DATA_WIDTH-1:0]      ing_data = '0,
  output logic [BYTE_BITS-1:0]       ing_bytes = '0,
  output logic [QUEUE_BITS-1:0]      ing_queue = '0,
  input  logic                       ing_ready,
  output logic                       tx_ready = 0,
  input  logic                       tx_valid, tx_sop, tx_eop, tx_abort, tx_frame,
  input  logic [DATA_WIDTH-1:0]      tx_data,
  input  logic [BYTE_BITS-1:0]       tx_bytes,
  input  logic [QUEUE_BITS-1:0]      tx_frame_queue,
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

  localparam int MAX_BYTES = MAX_PACKET_WORDS * BYTES;
  localparam int DEFAULT_QUANTUM = 256;

  // Packets of the timed drains, as in the rates of the specification
  localparam int DRAIN_WORDS = 4;

  // Clock periods in ps, unrelated on purpose by default
  int ingress_period = 7000, core_period = 4300, transmit_period = 6100, test_period = 10000, tcr_period = 20000;
  bit clocks_ready = 0;

  // Watchdog in cycles of the slowest functional clock, about 30 ms at the default periods
  localparam longint WATCHDOG_CYCLES = 64'd4_300_000;

  // Inputs change this long after a clock edge, because the DUT clocks pass through the clock muxes
  localparam int DRIVE_DELAY = 200;

  // Register map
  localparam logic [7:0] ADDRESS_STRICT  = 8'h00;
  localparam logic [7:0] ADDRESS_PAUSE   = 8'h01;
  localparam logic [7:0] ADDRESS_ABORTS  = 8'h02;
  localparam logic [7:0] ADDRESS_QUANTUM = 8'h10;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h20;
  localparam logic [7:0] ADDRESS_OCTETS  = 8'h30;

  // Clocks. Each functional clock is held low from the end of a cycle until its restart time, which sets the
  // phases between the clocks.
  bit functional_clocks = 1;
  longint ingress_restart = 0, core_restart = 0, transmit_restart = 0;

  initial begin
    wait (clocks_ready);
    forever begin
      if ($time < ingress_restart) #(ingress_restart - $time);
      #(ingress_period / 2) if (functional_clocks) clk_ing = !clk_ing;
      #(ingress_period - ingress_period / 2) if (functional_clocks) clk_ing = !clk_ing;
    end
  end

  initial begin
    wait (clocks_ready);
    forever begin
      if ($time < core_restart) #(core_restart - $time);
      #(core_period / 2) if (functional_clocks) clk_core = !clk_core;
      #(core_period - core_period / 2) if (functional_clocks) clk_core = !clk_core;
    end
  end

  initial begin
    wait (clocks_ready);
    forever begin
      if ($time < transmit_restart) #(transmit_restart - $time);
      #(transmit_period / 2) if (functional_clocks) clk_tx = !clk_tx;
      #(transmit_period - transmit_period / 2) if (functional_clocks) clk_tx = !clk_tx;
    end
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(test_period / 2) test_clk = !test_clk;
      #(test_period - test_period / 2) test_clk = !test_clk;
    end
  end

  // Bench state. Size the reference queues' array to a power of two, because Verilator 5.046 pushes onto a copy
  // of a queue that sits in an unpacked array of nine, so every push but the last is lost
  Packet        expected [2 ** QUEUE_BITS][$];
  Packet        send_list[$];
  int           next_id = 1;
  longint       ingress_words = 0, words_since_link_reset = 0;
  int           link_epoch = 0;
  bit           driver_busy = 0, driver_mid_packet = 0, driver_abandon = 0;
  int           ingress_idle_percent = 30, transmit_stall_percent = 30;
  int           delivered_packets [NUM_QUEUES], delivered_octets [NUM_QUEUES];
  int           total_delivered = 0, total_lost = 0, total_aborted = 0, total_bad = 0, abort_count = 0;
  int           order_log[$];
  bit           order_logging = 0;
  bit           mgmt_on_test_clock = 0;
  bit           input_held = 0, output_held = 0, ingress_hidden = 0;
  int           idle_frame_queue = 0;
  bit           powered_on = 0;
  realtime      last_delivery_time = 0;
  bit           core_reset_since_boundary = 0;
  longint       backpressure_cycles = 0, backpressure_run = 0;
  string        test_name;
  string        sent_as [int];
  bit           verbose = 0;
  realtime      last_due_time = 0;
  int           transmit_resets = 0, transmit_reset_losses = 0;
  int           delivered_ids[$];
  bit           hold_last_word = 0;
  bit           back_to_back = 0;
  realtime      last_take_time = 0;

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

  function automatic bit [31:0] crc32(input byte unsigned data[$]);
    bit [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'h0);
    end
    return ~crc;
  endfunction

  // Build a packet: kind 0 good, 1 error strobe, 2 bad frame check sequence. A queue from NUM_QUEUES up names no queue
  function automatic Packet make_packet(input int queue, input int length, input int kind);
    Packet p = new;
    bit [31:0] fcs;
    int words;
    p.id = next_id++;
    p.queue = queue;
    p.length = length;
    for (int i = 0; i < length - 4; i++) p.payload.push_back(8'($urandom));
    p.payload[0] = 8'(p.id);
    p.payload[1] = 8'(p.id >> 8);
    p.payload[2] = 8'(queue);
    p.payload[3] = 8'(length);
    fcs = crc32(p.payload);
    for (int i = 0; i < 4; i++) p.payload.push_back(8'(fcs >> (8 * i)));
    if (kind == 2) begin
      int position = $urandom_range(0, length - 1);
      p.payload[position] = p.payload[position] ^ 8'h5A;
    end
    words = (length + BYTES - 1) / BYTES;
    p.error_word = kind == 1 ? $urandom_range(0, words - 1) : -1;
    p.good = kind == 0 && words <= MAX_PACKET_WORDS && queue < NUM_QUEUES;
    p.may_lose = 0;
    p.transmit_reset = 0;
    p.line_position = 0;
    sent_as[p.id] = $sformatf("queue %0d, %0d bytes, %s", queue, length,
                              kind == 1 ? "error strobe" : kind == 2 ? "bad FCS" : queue >= NUM_QUEUES ? "no such queue" :
                              p.good ? "good" : "oversize");
    return p;
  endfunction

  function automatic Packet random_packet();
    int roll = $urandom_range(0, 99);
    int length = $urandom_range(8, MAX_BYTES);
    int queue = $urandom_range(0, NUM_QUEUES - 1);
    if (roll < 8)  return make_packet(queue, length, 1);
    if (roll < 16) return make_packet(queue, length, 2);
    if (roll < 21) return make_packet(queue, $urandom_range(MAX_BYTES + 1, MAX_BYTES + 3 * BYTES), 0);
    if (roll < 24 && NUM_QUEUES < 2 ** QUEUE_BITS) return make_packet($urandom_range(NUM_QUEUES, 2 ** QUEUE_BITS - 1), length, 0);
    return make_packet(queue, length, 0);
  endfunction

  function automatic logic [DATA_WIDTH-1:0] word_data(input Packet p, input int word);
    logic [DATA_WIDTH-1:0] data = '0;
    for (int b = 0; b < BYTES; b++)
      if (word * BYTES + b < p.length) data[8*b +: 8] = p.payload[word * BYTES + b];
    return data;
  endfunction

  // Ingress driver
  task automatic error_pulse();
    #(ingress_period / 4 - DRIVE_DELAY) ing_error = 1;
    #(ingress_period / 2) ing_error = 0;
  endtask

  task automatic drive_packet(input Packet p);
    int words = (p.length + BYTES - 1) / BYTES;
    int start_epoch = link_epoch;
    bit interrupted = 0;
    // Start on a clock edge so that an error pulse straddles the falling edge. Back to back, the previous
    // packet's last word was taken at the edge of this instant.
    if (!(back_to_back && ing_valid)) @(posedge clk_ing);
    for (int w = 0; w < words; w++) begin
      if ($urandom_range(0, 99) < ingress_idle_percent) begin
        #(DRIVE_DELAY) ing_valid = 0;
        repeat ($urandom_range(1, 3)) @(posedge clk_ing);
      end
      #(DRIVE_DELAY);
      ing_valid = 1;
      ing_data  = word_data(p, w);
      ing_sop   = w == 0;
      ing_eop   = w == words - 1;
      ing_bytes = w == words - 1 ? BYTE_BITS'(p.length % BYTES) : '0;
      ing_queue = QUEUE_BITS'(p.queue);
      // Repeat the error pulse in every cycle that the marked word is offered
      if (p.error_word == w) fork error_pulse(); join_none
      forever begin
        @(posedge clk_ing);
        if (ing_ready) break;
        if (p.error_word == w) fork error_pulse(); join_none
      end
      last_take_time = $realtime;
      ingress_words++;
      words_since_link_reset++;
      if (w == 0) start_epoch = link_epoch;
      driver_mid_packet = w != words - 1;
      if (link_epoch != start_epoch) begin
        interrupted = 1;
        if (driver_abandon) break;
      end
    end
    if (!back_to_back || send_list.size() == 0) #(DRIVE_DELAY) ing_valid = 0;
    driver_mid_packet = 0;
    if (verbose) $display("%0t: ingress took packet %0d (%s)%s, words up to %0d", $time, p.id, sent_as[p.id],
                          interrupted || link_epoch != start_epoch ? ", cut by a reset" : "", ingress_words);
    if (interrupted || link_epoch != start_epoch || ingress_hidden) return;
    if (!p.good) total_bad++;
    if (p.good) begin
      p.last_word = ingress_words;
      expected[p.queue].push_back(p);
    end
  endtask

  initial begin
    forever begin
      wait (send_list.size() > 0);
      driver_busy = 1;
      drive_packet(send_list.pop_front());
      if (send_list.size() == 0) driver_busy = 0;
    end
  end

  // Ingress port checks
  always @(posedge clk_ing) begin
    if (ing_ready && (!rst_ing_n || !rst_core_n) && functional_clocks) fail("ingress port ready during reset");
    if (ing_valid && !ing_ready && functional_clocks) begin
      backpressure_run++;
      if (backpressure_run > backpressure_cycles) backpressure_cycles = backpressure_run;
    end else begin
      backpressure_run = 0;
    end
  end

  // Transmit receiver
  bit           receiving = 0;
  int           receive_queue;
  byte unsigned received[$];

  // Stall on every last word while hold_last_word is set, so that the word stays in the output register
  always @(posedge clk_tx) begin
    #(DRIVE_DELAY) tx_ready = $urandom_range(0, 99) >= transmit_stall_percent && !(hold_last_word && tx_valid && tx_eop);
  end

  function automatic bit same_bytes(input Packet p, input byte unsigned data[$]);
    if (p.payload.size() != data.size()) return 0;
    foreach (data[i]) if (p.payload[i] != data[i]) return 0;
    return 1;
  endfunction

  // Count a packet that never arrived. A transmit reset may lose only the packets whose descriptors were
  // fetched, which is at most MAX_OUTSTANDING in all queues together.
  function automatic void count_lost(input Packet p);
    total_lost++;
    if (p.transmit_reset == 0 || p.transmit_reset != transmit_resets) return;
    transmit_reset_losses++;
    if (verbose) $display("%0t: transmit reset lost packet %0d of queue %0d", $time, p.id, p.queue);
    if (transmit_reset_losses > MAX_OUTSTANDING)
      fail($sformatf("transmit reset lost packet %0d (queue %0d, %0d in line), %0d packets lost to that reset where at most %0d may be",
                     p.id, p.queue, p.line_position, transmit_reset_losses, MAX_OUTSTANDING));
  endfunction

  function automatic void match_packet(input int queue, input byte unsigned data[$]);
    int id = data.size() > 1 ? int'(data[0]) + 256 * int'(data[1]) : -1;
    if (verbose) $display("%0t: queue %0d delivered packet %0d (%0d bytes)", $time, queue, id, data.size());
    while (expected[queue].size() > 0) begin
      Packet p = expected[queue][0];
      if (same_bytes(p, data)) begin
        void'(expected[queue].pop_front());
        delivered_packets[queue]++;
        delivered_octets[queue] += data.size();
        total_delivered++;
        last_delivery_time = $realtime;
        if (order_logging) order_log.push_back(queue);
        delivered_ids.push_back(p.id);
        return;
      end
      if (!p.may_lose) begin
        if (p.transmit_reset != 0 && p.transmit_reset == transmit_resets)
          fail($sformatf("transmit reset lost packet %0d (queue %0d, %0d in line at the reset), which must be kept: queue %0d delivered packet id %0d in its place",
                         p.id, queue, p.line_position, queue, id));
        else
          fail($sformatf("queue %0d delivered packet id %0d (%0d bytes) where packet %0d was due",
                         queue, id, data.size(), p.id));
        return;
      end
      void'(expected[queue].pop_front());
      count_lost(p);
    end
    fail($sformatf("queue %0d delivered unexpected packet id %0d (%0d bytes, sent as %s)", queue, id, data.size(),
                   sent_as.exists(id) ? sent_as[id] : "nothing"));
  endfunction

  always @(posedge clk_tx) begin
    if (functional_clocks) begin
      if (!rst_tx_n && (tx_valid || tx_frame || mgmt_ready || mgmt_rvalid))
        fail("transmit or management port active during transmit reset");
      // Between packets tx_frame_queue keeps the queue of the last packet, or 0 after a transmit reset
      if (powered_on && !tx_valid && !receiving && !output_held && int'(tx_frame_queue) != idle_frame_queue)
        fail($sformatf("tx_frame_queue is %0d between packets, expected %0d", tx_frame_queue, idle_frame_queue));
      if (tx_valid && tx_ready && !input_held) begin
        if (!tx_frame) fail("tx_frame low during a transfer");
        if (tx_abort) begin
          if (!receiving) fail("abort word outside a packet");
          if (!core_reset_since_boundary) fail("abort word without a core reset");
          receiving = 0;
          idle_frame_queue = receive_queue;
          abort_count++;
          total_aborted++;
          core_reset_since_boundary = 0;
        end else begin
          if (tx_sop) begin
            if (receiving) fail("start of packet inside a packet");
            receiving = 1;
            receive_queue = int'(tx_frame_queue);
            received.delete();
          end else if (!receiving) begin
            fail("transmit word outside a packet");
          end
          if (int'(tx_frame_queue) != receive_queue) fail("tx_frame_queue changed inside a packet");
          for (int b = 0; b < ((tx_eop && tx_bytes != '0) ? int'(tx_bytes) : BYTES); b++)
            received.push_back(tx_data[8*b +: 8]);
          if (tx_eop) begin
            receiving = 0;
            idle_frame_queue = receive_queue;
            core_reset_since_boundary = 0;
            match_packet(receive_queue, received);
          end
        end
      end
    end
  end

  // Management port
  task automatic mgmt_edge();
    if (mgmt_on_test_clock) @(posedge test_clk);
    else                    @(posedge clk_tx);
  endtask

  task automatic mgmt_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited = 0;
    #(DRIVE_DELAY);
    mgmt_valid = 1;
    mgmt_write = write;
    mgmt_addr  = address;
    mgmt_wdata = data;
    do begin
      mgmt_edge();
      if (++waited > 2000) fail($sformatf("management access to %02h not accepted", address));
    end while (!mgmt_ready);
    #(DRIVE_DELAY) mgmt_valid = 0;
    read_data = '0;
    if (!write) begin
      mgmt_edge();
      if (!mgmt_rvalid) fail($sformatf("no read data for address %02h", address));
      read_data = mgmt_rdata;
    end
  endtask

  task automatic mgmt_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    mgmt_access(1, address, data, unused);
  endtask

  task automatic mgmt_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    mgmt_access(0, address, '0, data);
    if (data !== value) fail($sformatf("%s: register %02h reads %0d, expected %0d", what, address, data, value));
  endtask

  // Sequencing helpers
  function automatic int pending_due();
    int count = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int i = 0; i < expected[q].size(); i++) if (!expected[q][i].may_lose) count++;
    return count;
  endfunction

  task automatic send(input Packet p);
    send_list.push_back(p);
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (send_list.size() > 0 || driver_busy) begin
      @(posedge clk_ing);
      if (++waited > 400000) fail("ingress driver stuck");
    end
  endtask

  task automatic drain(input string what);
    int waited = 0, quiet = 0;
    wait_sent();
    while (pending_due() > 0 || receiving) begin
      @(posedge clk_tx);
      if (++waited > 400000) fail($sformatf("%s: %0d packets never delivered", what, pending_due()));
    end
    last_due_time = $realtime;
    // Give packets that may have been lost time to appear before dropping them
    while (quiet < 600) begin
      @(posedge clk_tx);
      quiet = (tx_valid || receiving) ? 0 : quiet + 1;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      foreach (expected[q][i]) count_lost(expected[q][i]);
      expected[q].delete();
    end
  endtask

  task automatic check_counters(input string what);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      mgmt_expect(ADDRESS_PACKETS + 8'(q), delivered_packets[q], {what, " sent packets"});
      mgmt_expect(ADDRESS_OCTETS + 8'(q), delivered_octets[q], {what, " sent octets"});
    end
    mgmt_expect(ADDRESS_ABORTS, abort_count, {what, " aborts"});
  endtask

  function automatic void clear_counts();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      delivered_packets[q] = 0;
      delivered_octets[q] = 0;
    end
    abort_count = 0;
  endfunction

  // Reset effects on the reference model
  function automatic void model_link_reset();
    link_epoch++;
    words_since_link_reset = 0;
    // Up to one staged word and a full FIFO may still be on their way to the queues. With the port
    // held off that long, exactly those words are in flight and their packets must be flushed.
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int i = expected[q].size() - 1; i >= 0; i--)
        if (expected[q][i].last_word > ingress_words - 64'(FIFO_DEPTH + 1)) begin
          if (backpressure_run > 40) begin
            expected[q].delete(i);
            total_lost++;
          end else begin
            expected[q][i].may_lose = 1;
          end
        end
  endfunction

  function automatic void model_core_reset();
    model_link_reset();
    core_reset_since_boundary = 1;
    // Queues are emptied; only a last word already in the transmit register can still complete a packet
    for (int q = 0; q < NUM_QUEUES; q++) begin
      while (expected[q].size() > 1) begin
        void'(expected[q].pop_back());
        total_lost++;
      end
      if (expected[q].size() == 1) expected[q][0].may_lose = 1;
    end
  endfunction

  // Let the reset lose up to MAX_OUTSTANDING packets from the head of each queue, and count_lost limit it to
  // MAX_OUTSTANDING in all
  function automatic void model_transmit_reset();
    transmit_resets++;
    transmit_reset_losses = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      foreach (expected[q][i]) begin
        expected[q][i].transmit_reset = transmit_resets;
        expected[q][i].line_position = i + 1;
        if (i < MAX_OUTSTANDING) expected[q][i].may_lose = 1;
      end
    receiving = 0;
    idle_frame_queue = 0;
    clear_counts();
  endfunction

  // Reset one domain between clock edges, then try the port in the first cycle after release
  task automatic reset_domain(input int domain, input int hold_cycles);
    case (domain)
      0: begin @(posedge clk_ing);  #(ingress_period / 3); rst_ing_n = 0;  model_link_reset(); end
      1: begin @(posedge clk_core); #(core_period / 3);    rst_core_n = 0; model_core_reset(); end
      default: begin @(posedge clk_tx); #(transmit_period / 3); rst_tx_n = 0; model_transmit_reset(); end
    endcase
    if (verbose) $display("%0t: domain %0d reset asserted", $time, domain);
    // The assertion is asynchronous, so the ports must close at once
    #1;
    if (domain == 2 && (tx_valid || tx_frame || mgmt_ready || mgmt_rvalid))
      fail("transmit or management port still active just after transmit reset was asserted");
    if (domain != 2 && ing_ready) fail("ingress port still ready just after reset was asserted");
    if (domain == 1) mgmt_expect(ADDRESS_STRICT, 1, "management during core reset");
    if (domain != 2) begin
      if (send_list.size() == 0 && !driver_busy) send(make_packet($urandom_range(0, NUM_QUEUES - 1), 8 + BYTES, 0));
      wait (ing_valid);
    end
    case (domain)
      0: begin repeat (hold_cycles) @(posedge clk_ing);  #(ingress_period / 5); rst_ing_n = 1;  end
      1: begin repeat (hold_cycles) @(posedge clk_core); #(core_period / 5);    rst_core_n = 1; end
      default: begin repeat (hold_cycles) @(posedge clk_tx); #(transmit_period / 5); rst_tx_n = 1; end
    endcase
    if (domain == 2) begin
      mgmt_valid = 1;
      mgmt_write = 0;
      mgmt_addr  = ADDRESS_QUANTUM + 8'd1;
      @(posedge clk_tx);
      if (mgmt_ready) fail("management port ready in the first cycle after transmit reset");
      mgmt_expect(ADDRESS_QUANTUM + 8'd1, DEFAULT_QUANTUM, "quantum after transmit reset");
    end else begin
      @(posedge clk_ing);
      if (ing_ready) fail("ingress port ready in the first cycle after reset");
      if (!ing_valid) fail("no ingress access offered in the first cycle after reset");
    end
  endtask

  // Tests
  task automatic power_on();
    rst_ing_n = 0; rst_core_n = 0; rst_tx_n = 0; tcr_rst_n = 0;
    repeat (5) @(posedge clk_ing);
    tcr_rst_n = 1;
    #(1100) rst_core_n = 1;
    #(2300) rst_ing_n = 1;
    #(1700) rst_tx_n = 1;
    repeat (20) @(posedge clk_tx);
    clear_counts();
    powered_on = 1;
  endtask

  task automatic random_traffic(input int count, input string what);
    for (int i = 0; i < count; i++) send(random_packet());
    drain(what);
  endtask

  task automatic fill_queues(input int queues[$]);
    int words = REGION_WORDS / 8;
    for (int i = 0; i < 8; i++)
      foreach (queues[k]) send(make_packet(queues[k], words * BYTES, 0));
    wait_sent();
    repeat (100) @(posedge clk_core);
  endtask

  task automatic test_registers();
    logic [31:0] mask = (32'd1 << NUM_QUEUES) - 1;
    $display("traffic: register reset values");
    mgmt_expect(ADDRESS_STRICT, 1, "strict mask after reset");
    mgmt_expect(ADDRESS_PAUSE, 0, "pause mask after reset");
    mgmt_expect(ADDRESS_ABORTS, 0, "aborts after reset");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      mgmt_expect(ADDRESS_QUANTUM + 8'(q), DEFAULT_QUANTUM, "quantum after reset");
      mgmt_expect(ADDRESS_PACKETS + 8'(q), 0, "sent packets after reset");
      mgmt_expect(ADDRESS_OCTETS + 8'(q), 0, "sent octets after reset");
    end

    // Write every bit both ways, all queues before any read-back
    $display("traffic: register write and read-back");
    for (int i = 0; i < 2; i++) begin
      logic [31:0] value = i == 0 ? 32'h5A5A5A5A : 32'hA5A5A5A5;
      mgmt_write_register(ADDRESS_STRICT, value & mask);
      mgmt_write_register(ADDRESS_PAUSE, ~value & mask);
      for (int q = 0; q < NUM_QUEUES; q++) mgmt_write_register(ADDRESS_QUANTUM + 8'(q), 32'(value[11:0] ^ 12'(q)));
      mgmt_expect(ADDRESS_STRICT, value & mask, "strict mask read-back");
      mgmt_expect(ADDRESS_PAUSE, ~value & mask, "pause mask read-back");
      for (int q = 0; q < NUM_QUEUES; q++) mgmt_expect(ADDRESS_QUANTUM + 8'(q), 32'(value[11:0] ^ 12'(q)), "quantum read-back");
    end

    mgmt_write_register(ADDRESS_STRICT, 1);
    mgmt_write_register(ADDRESS_PAUSE, 0);
    for (int q = 0; q < NUM_QUEUES; q++) mgmt_write_register(ADDRESS_QUANTUM + 8'(q), DEFAULT_QUANTUM);
  endtask

  // Drain packets stored while every queue was paused, transmit never stalled, and give the time per word
  task automatic timed_drain(input int queues, input bit contended, input string what, output real ns_per_word,
                             output real ns_per_ingress_word);
    int packets = REGION_WORDS / DRAIN_WORDS, waited = 0;
    longint ingress_start;
    realtime start;
    transmit_stall_percent = 0;
    mgmt_write_register(ADDRESS_PAUSE, '1);
    for (int i = 0; i < packets; i++)
      for (int q = 0; q < queues; q++) send(make_packet(q, DRAIN_WORDS * BYTES, 0));
    wait_sent();
    repeat (100) @(posedge clk_core);

    // Keep the RAM's write port busy with packets that are written word by word and dropped at the end
    if (contended) begin
      ingress_idle_percent = 0;
      for (int i = 0; i < 40; i++) send(make_packet($urandom_range(queues, NUM_QUEUES - 1), MAX_BYTES, 2));
      wait (ing_valid);
      repeat (4) @(posedge clk_ing);
    end

    start = $realtime;
    ingress_start = ingress_words;
    mgmt_write_register(ADDRESS_PAUSE, '0);
    while (pending_due() > 0) begin
      @(posedge clk_tx);
      if (++waited > 100000) fail($sformatf("%s: %0d packets never delivered", what, pending_due()));
    end
    ns_per_word = (last_delivery_time - start) / 1000.0 / real'(queues * packets * DRAIN_WORDS);
    ns_per_ingress_word = (last_delivery_time - start) / 1000.0 / real'(ingress_words - ingress_start + 1);
    drain(what);
    ingress_idle_percent = 30;
    transmit_stall_percent = 30;
  endtask

  // Restart the functional clocks at other periods, clk_core and clk_tx rising the given shifts after clk_ing
  task automatic use_periods(input int ingress, input int core, input int transmit, input int core_shift,
                             input int transmit_shift);
    longint start = $time + 2 * (ingress_period + core_period + transmit_period + ingress + core + transmit);
    ingress_restart = start - ingress / 2;
    core_restart = start + core_shift - core / 2;
    transmit_restart = start + transmit_shift - transmit / 2;
    ingress_period = ingress;
    core_period = core;
    transmit_period = transmit;
    #(start - $time);
    repeat (4) @(posedge clk_ing);
  endtask

  // Restart the clocks at clk_core 2.5 ns with the given phases, offer good packets back to back to the queues in
  // turn with the transmit side never stalled and no strict queue, and time the words that ingress takes
  task automatic ingress_rate(input int packets, input int words, input int core_shift, input int transmit_shift,
                              input string what, output longint span, output longint taken);
    longint first_word;
    realtime first_time;
    int waited = 0;

    // Reset the core after the restart, so that every run starts from the same scheduler and RAM arbiter state
    use_periods(7000, 2500, 6100, core_shift, transmit_shift);
    #(core_period / 3) rst_core_n = 0;
    model_core_reset();
    repeat (4) @(posedge clk_core);
    #(core_period / 5) rst_core_n = 1;
    transmit_stall_percent = 0;
    ingress_idle_percent = 0;
    mgmt_write_register(ADDRESS_STRICT, '0);
    mgmt_write_register(ADDRESS_PAUSE, '0);

    // Time the words from the edge at which ingress takes the first to the edge at which it takes the last
    back_to_back = 1;
    first_word = ingress_words;
    for (int i = 0; i < packets; i++) send(make_packet(i % NUM_QUEUES, words * BYTES, 0));
    while (ingress_words == first_word) begin
      @(posedge clk_ing);
      #1;
      if (++waited > 10000) fail($sformatf("%s: ingress took no word", what));
    end
    first_time = last_take_time;
    wait_sent();
    span = longint'(last_take_time - first_time);
    taken = ingress_words - first_word;

    back_to_back = 0;
    drain(what);
    mgmt_write_register(ADDRESS_STRICT, 1);
    ingress_idle_percent = 30;
    transmit_stall_percent = 30;
  endtask

  // Time ingress from four phases of clk_core and clk_tx against clk_ing, since the synchronisers' latency follows
  // the phases
  task automatic rate_cases();
    int saved[3] = '{ingress_period, core_period, transmit_period};
    // Quarters of their own periods by which clk_core and clk_tx rise after clk_ing
    int phases[4][2] = '{'{0, 0}, '{1, 2}, '{2, 3}, '{3, 1}};
    int core_shift, transmit_shift;
    // Offer over twenty times the packets that the regions hold, so that stored packets cannot hide a transmit side
    // that falls behind
    int packets = 400;
    longint span, taken;
    real ns_per_word;
    string where;

    $display("traffic: rate cases at clk_ing 7000, clk_core 2500, clk_tx 6100 ps, %0d 8-word packets to the %0d queues in turn",
             packets, NUM_QUEUES);
    foreach (phases[p]) begin
      core_shift = phases[p][0] * 2500 / 4;
      transmit_shift = phases[p][1] * 6100 / 4;
      where = $sformatf("clk_core +%0d ps, clk_tx +%0d ps", core_shift, transmit_shift);
      ingress_rate(packets, 8, core_shift, transmit_shift, "ingress rate", span, taken);
      if (taken != packets * 8) fail($sformatf("rate case ingress rate: %0d words taken, %0d offered", taken, packets * 8));
      ns_per_word = real'(span) / 1000.0 / real'(taken - 1);
      $display("traffic: ingress rate, %s: %.3f ns per word, %0d clk_ing edges without a word, at most 7.000 allowed",
               where, ns_per_word, span / 7000 - (taken - 1));
      // Each port moves a word a cycle and a 2.5 ns core has cycles for the words of both ports, so ingress must
      // take a word at every clk_ing edge, the first revision's 7.0 ns a word
      if (span > (taken - 1) * 7000)
        fail($sformatf("rate case ingress rate: %.3f ns per word at %s, above 7.000", ns_per_word, where));
    end
    use_periods(saved[0], saved[1], saved[2], 0, 0);
    check_counters("rate cases");
  endtask

  task automatic test_traffic();
    int first_count, second_before, waited, held_queue, short_words;
    int strict_queues[$], filled[$], order_expected[$];
    logic [31:0] strict_mask;
    real alone_ns, contended_ns, ingress_ns, alone_limit, contended_limit, ingress_limit;
    test_registers();

    // Every queue's descriptor pointers are still 0 here, so queues that shared descriptor addresses would
    // swap lengths
    $display("traffic: one packet of its own length in every queue");
    mgmt_write_register(ADDRESS_PAUSE, '1);
    for (int q = 0; q < NUM_QUEUES; q++) send(make_packet(q, (q % MAX_PACKET_WORDS + 1) * BYTES - q % BYTES, 0));
    wait_sent();
    repeat (100) @(posedge clk_core);
    mgmt_write_register(ADDRESS_PAUSE, '0);
    drain("one packet per queue");
    check_counters("one packet per queue");

    $display("traffic: %0d random packets, stalls on both sides", TRAFFIC_PACKETS);
    random_traffic(TRAFFIC_PACKETS, "traffic");
    $display("traffic: delivered %0d, dropped as bad %0d", total_delivered, total_bad);
    check_counters("traffic");

    $display("traffic: transmit mostly stalled, ingress back-pressured");
    transmit_stall_percent = 92;
    for (int i = 0; i < 60; i++) send(random_packet());
    wait_sent();
    transmit_stall_percent = 30;
    drain("backpressure");
    if (backpressure_cycles < 50) fail($sformatf("ingress never back-pressured (%0d cycles)", backpressure_cycles));
    $display("traffic: longest back-pressure %0d ingress cycles", backpressure_cycles);
    check_counters("backpressure");

    // Fill one paused queue, then offer good packets and packets with an error strobe in turn, so that
    // each word waits at the closed port next to one of the other kind
    $display("traffic: error strobes while the port is held off");
    held_queue = $urandom_range(0, NUM_QUEUES - 1);
    short_words = (8 + BYTES - 1) / BYTES;
    mgmt_write_register(ADDRESS_PAUSE, '1);
    ingress_idle_percent = 0;
    for (int i = 0; i < REGION_WORDS / short_words; i++) send(make_packet(held_queue, 8, 0));
    for (int i = 0; i < 2 * (FIFO_DEPTH / short_words + 4); i++) send(make_packet(held_queue, 8, i % 2));
    waited = 0;
    while (backpressure_run < 50) begin
      @(posedge clk_ing);
      if (++waited > 100000) fail("error strobes: ingress port never held off");
    end
    ingress_idle_percent = 30;
    mgmt_write_register(ADDRESS_PAUSE, '0);
    drain("error strobes held off");
    check_counters("error strobes held off");

    // Packets that name no queue must leave every stored packet alone, even with every region full
    if (NUM_QUEUES < 2 ** QUEUE_BITS) begin
      int all_queues[$];
      $display("traffic: packets naming no queue while every queue is full");
      for (int q = 0; q < NUM_QUEUES; q++) all_queues.push_back(q);
      mgmt_write_register(ADDRESS_PAUSE, '1);
      fill_queues(all_queues);
      for (int q = NUM_QUEUES; q < 2 ** QUEUE_BITS; q++) send(make_packet(q, MAX_BYTES, 0));
      wait_sent();
      repeat (100) @(posedge clk_core);
      mgmt_write_register(ADDRESS_PAUSE, '0);
      drain("packets naming no queue");
      check_counters("packets naming no queue");
    end

    $display("traffic: strict priority of queue 0 over queue 1");
    transmit_stall_percent = 0;
    mgmt_write_register(ADDRESS_PAUSE, '1);
    fill_queues('{1, 0});
    order_log.delete();
    order_logging = 1;
    mgmt_write_register(ADDRESS_PAUSE, '0);
    drain("strict priority");
    order_logging = 0;
    if (order_log.size() != 16) fail($sformatf("strict priority: %0d packets seen, 16 sent", order_log.size()));
    for (int i = 0; i < 8; i++) if (order_log[i] != 0) fail("strict priority: queue 1 overtook queue 0");

    $display("traffic: several strict queues, lowest index first");
    strict_queues = NUM_QUEUES > 2 ? '{2, NUM_QUEUES - 3, NUM_QUEUES - 1} : '{NUM_QUEUES - 1};
    strict_mask = '0;
    filled = '{NUM_QUEUES > 2 ? 1 : 0};
    foreach (strict_queues[k]) begin
      strict_mask[strict_queues[k]] = 1'b1;
      filled.push_back(strict_queues[k]);
    end
    order_expected.delete();
    foreach (strict_queues[k]) repeat (8) order_expected.push_back(strict_queues[k]);
    repeat (8) order_expected.push_back(filled[0]);
    mgmt_write_register(ADDRESS_STRICT, strict_mask);
    mgmt_write_register(ADDRESS_PAUSE, '1);
    fill_queues(filled);
    order_log.delete();
    order_logging = 1;
    mgmt_write_register(ADDRESS_PAUSE, '0);
    drain("several strict queues");
    order_logging = 0;
    if (order_log != order_expected) begin
      string seen = "";
      foreach (order_log[i]) seen = {seen, $sformatf(" %0d", order_log[i])};
      fail({"several strict queues: delivered in queue order", seen});
    end
    mgmt_write_register(ADDRESS_STRICT, 1);

    $display("traffic: deficit round robin, quantum 1:4");
    mgmt_write_register(ADDRESS_STRICT, '0);
    mgmt_write_register(ADDRESS_QUANTUM + 8'd0, (REGION_WORDS / 8) * BYTES);
    mgmt_write_register(ADDRESS_QUANTUM + 8'd1, 4 * (REGION_WORDS / 8) * BYTES);
    mgmt_write_register(ADDRESS_PAUSE, '1);
    fill_queues('{0, 1});
    order_log.delete();
    order_logging = 1;
    mgmt_write_register(ADDRESS_PAUSE, '0);
    drain("round robin");
    order_logging = 0;
    first_count = 0;
    second_before = 0;
    foreach (order_log[i]) begin
      if (order_log[i] == 0) first_count++;
      else if (++second_before == 8) break;
    end
    $display("traffic: queue 0 sent %0d packets while queue 1 sent 8", first_count);
    // Ideal is 2; each round may run one packet ahead because two requests can be in flight
    if (first_count > 4 || first_count < 1) fail("round robin shares do not follow the quanta");
    mgmt_write_register(ADDRESS_QUANTUM + 8'd0, DEFAULT_QUANTUM);
    mgmt_write_register(ADDRESS_QUANTUM + 8'd1, DEFAULT_QUANTUM);

    // The same shares between the last queue and queue 0, so that the round wraps between the two
    $display("traffic: deficit round robin, quantum 1:4, queue %0d against queue 0", NUM_QUEUES - 1);
    mgmt_write_register(ADDRESS_QUANTUM + 8'(NUM_QUEUES - 1), (REGION_WORDS / 8) * BYTES);
    mgmt_write_register(ADDRESS_QUANTUM + 8'd0, 4 * (REGION_WORDS / 8) * BYTES);
    mgmt_write_register(ADDRESS_PAUSE, '1);
    fill_queues('{0, NUM_QUEUES - 1});
    order_log.delete();
    order_logging = 1;
    mgmt_write_register(ADDRESS_PAUSE, '0);
    drain("round robin across the wrap");
    order_logging = 0;
    first_count = 0;
    second_before = 0;
    foreach (order_log[i]) begin
      if (order_log[i] == NUM_QUEUES - 1) first_count++;
      else if (++second_before == 8) break;
    end
    $display("traffic: queue %0d sent %0d packets while queue 0 sent 8", NUM_QUEUES - 1, first_count);
    if (order_log.size() != 16) fail($sformatf("round robin across the wrap: %0d packets seen, 16 sent", order_log.size()));
    if (first_count > 4 || first_count < 1) fail("round robin shares across the wrap do not follow the quanta");
    mgmt_write_register(ADDRESS_STRICT, 1);
    mgmt_write_register(ADDRESS_QUANTUM + 8'(NUM_QUEUES - 1), DEFAULT_QUANTUM);
    mgmt_write_register(ADDRESS_QUANTUM + 8'd0, DEFAULT_QUANTUM);
    transmit_stall_percent = 30;
    check_counters("scheduler");

    $display("traffic: drain rate of stored packets, transmit never stalled");
    alone_limit = 2.0 * (transmit_period > 1.5 * core_period ? real'(transmit_period) : 1.5 * core_period) / 1000.0;
    contended_limit = (2 * transmit_period > 3.5 * core_period ? 2.0 * transmit_period : 3.5 * core_period) / 1000.0;
    ingress_limit = (2 * ingress_period > 3.5 * core_period ? 2.0 * ingress_period : 3.5 * core_period) / 1000.0;
    timed_drain(NUM_QUEUES, 0, "drain rate", alone_ns, ingress_ns);
    $display("traffic: %.2f ns per word alone, at most %.2f allowed", alone_ns, alone_limit);
    if (alone_ns > alone_limit) fail("drain of stored packets too slow");
    timed_drain(NUM_QUEUES > 2 ? NUM_QUEUES / 2 : 1, 1, "drain rate with ingress busy", contended_ns, ingress_ns);
    $display("traffic: %.2f ns per word with ingress at full rate, at most %.2f allowed", contended_ns, contended_limit);
    if (contended_ns > contended_limit) fail("drain of stored packets too slow while ingress writes");
    $display("traffic: meanwhile %.2f ns per ingress word, at most %.2f allowed", ingress_ns, ingress_limit);
    if (ingress_ns > ingress_limit) fail("ingress starved while the transmit side drains");
    check_counters("drain rate");
    rate_cases();
  endtask

  // List the packets of a set that have not been delivered since delivered_ids was cleared
  function automatic string missing_ids(input int ids[$]);
    string text = "";
    foreach (ids[i]) if (!(ids[i] inside {delivered_ids})) text = {text, $sformatf(" %0d", ids[i])};
    return text;
  endfunction

  // Store short packets in one paused queue, hold the first one's last word at the port while the read engine
  // runs ahead, and reset the transmit side. The first two packets may be lost and every later one must arrive
  // in order.
  task automatic transmit_reset_port_held(input int queue);
    int length = (8 + BYTES - 1) / BYTES * BYTES;
    int packets = REGION_WORDS / (length / BYTES) < 20 ? REGION_WORDS / (length / BYTES) : 20;
    int ids[$], kept[$];
    int lost;
    Packet p;
    $display("resets: transmit reset with the last word of queue %0d's first packet held at the port, %0d packets stored",
             queue, packets);
    mgmt_write_register(ADDRESS_PAUSE, '1);
    for (int i = 0; i < packets; i++) begin
      p = make_packet(queue, length, 0);
      ids.push_back(p.id);
      send(p);
    end
    wait_sent();
    repeat (100) @(posedge clk_core);

    // Release the queues with the port stalled on last words
    transmit_stall_percent = 0;
    hold_last_word = 1;
    delivered_ids.delete();
    mgmt_write_register(ADDRESS_PAUSE, '0);
    repeat (500) @(posedge clk_tx);
    if (!tx_valid || !tx_eop || delivered_ids.size() != 0)
      fail("transmit reset with the port held: the first packet's last word is not waiting at the port");

    reset_domain(2, 2);
    hold_last_word = 0;
    repeat (3000) @(posedge clk_tx);

    // Check what came out after the reset
    if (!(ids[MAX_OUTSTANDING] inside {delivered_ids}))
      fail($sformatf("transmit reset with the port held: stored packet %0d (number %0d of %0d) never arrived",
                     ids[MAX_OUTSTANDING], MAX_OUTSTANDING + 1, packets));
    lost = packets - delivered_ids.size();
    if (lost > MAX_OUTSTANDING)
      fail($sformatf("transmit reset with the port held: stored packets%s never arrived, at most %0d may be lost",
                     missing_ids(ids), MAX_OUTSTANDING));
    foreach (delivered_ids[i])
      if (!(delivered_ids[i] inside {ids[0:MAX_OUTSTANDING-1]})) kept.push_back(delivered_ids[i]);
    for (int i = MAX_OUTSTANDING; i < packets; i++)
      if (i - MAX_OUTSTANDING >= kept.size() || kept[i - MAX_OUTSTANDING] != ids[i])
        fail($sformatf("transmit reset with the port held: stored packet %0d (number %0d of %0d) not delivered in order",
                       ids[i], i + 1, packets));
    $display("resets: %0d of %0d stored packets lost:%s", lost, packets, missing_ids(ids));
    drain("transmit reset with the port held");
    transmit_stall_percent = 30;
    check_counters("transmit reset with the port held");
  endtask

  // Store four to six short packets per queue, let them out with random stalls and reset the transmit side once
  // the packet at the given position is on the port with its last word waiting. That packet is cut, and at most
  // one more may be lost, in whichever queue.
  task automatic transmit_reset_mid_packet(input int queues[$], input int position);
    int words = REGION_WORDS / 6 < 3 ? REGION_WORDS / 6 : 3;
    int shortest = 8 > BYTES + 1 ? 8 : BYTES + 1;
    int longest = 12 > words * BYTES ? 12 : words * BYTES;
    int count = $urandom_range(position + 2, 6);
    int ids[$];
    int waited = 0, lost;
    Packet p;
    $display("resets: transmit reset mid-packet, packet %0d of %0d on the port, %0d queue(s)", position,
             count * queues.size(), queues.size());
    mgmt_write_register(ADDRESS_PAUSE, '1);
    for (int i = 0; i < count; i++)
      foreach (queues[k]) begin
        p = make_packet(queues[k], $urandom_range(shortest, longest), 0);
        ids.push_back(p.id);
        send(p);
      end
    wait_sent();
    repeat (100) @(posedge clk_core);

    // Serve several queues in turn by a quantum of one short packet, so that the losses can fall in two queues.
    // The reset returns the masks and quanta to their reset values.
    if (queues.size() > 1) begin
      mgmt_write_register(ADDRESS_STRICT, '0);
      foreach (queues[k]) mgmt_write_register(ADDRESS_QUANTUM + 8'(queues[k]), shortest);
    end

    // Let packets out until the chosen one has started, then stall on its last word
    transmit_stall_percent = 30;
    delivered_ids.delete();
    mgmt_write_register(ADDRESS_PAUSE, '0);
    while (delivered_ids.size() < position - 1) begin
      @(posedge clk_tx);
      #1;
      if (++waited > 20000) fail("transmit reset mid-packet: stored packets never came out");
    end
    hold_last_word = 1;
    do begin
      @(posedge clk_tx);
      #(DRIVE_DELAY + 1);
      if (++waited > 20000) fail("transmit reset mid-packet: the packet's last word never reached the port");
    end while (!(receiving && tx_valid && tx_eop));
    if (delivered_ids.size() != position - 1)
      fail($sformatf("transmit reset mid-packet: %0d packets out before the reset, expected %0d",
                     delivered_ids.size(), position - 1));

    // Give the read engine time to fetch ahead, then reset
    repeat (20) @(posedge clk_tx);
    reset_domain(2, 2);
    hold_last_word = 0;

    // Wait a bounded time for every packet that must survive, so that a lost one is named
    waited = 0;
    while (pending_due() > 0 && waited < 3000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (queues.size() == 1 && !(ids[position + 1] inside {delivered_ids}))
      fail($sformatf("transmit reset mid-packet: stored packet %0d (number %0d of %0d, two after the cut one) never arrived",
                     ids[position + 1], position + 2, ids.size()));
    if (pending_due() > 0)
      fail($sformatf("transmit reset mid-packet: stored packets%s not delivered within 3000 cycles", missing_ids(ids)));

    // Check the losses once the packets that may be lost have had time to appear
    drain("transmit reset mid-packet");
    lost = ids.size() - delivered_ids.size();
    if (lost > MAX_OUTSTANDING)
      fail($sformatf("transmit reset mid-packet: stored packets%s never arrived, the cut one and at most %0d more may be lost",
                     missing_ids(ids), MAX_OUTSTANDING - 1));
    $display("resets: %0d of %0d stored packets lost:%s", lost, ids.size(), missing_ids(ids));
    check_counters("transmit reset mid-packet");
  endtask

  task automatic test_resets();
    string names[3] = '{"ingress", "core", "transmit"};
    int must_before, packet_words, waited, pad_words, pad_queue;
    longint read_pointer;

    transmit_reset_port_held(1);
    transmit_reset_port_held(NUM_QUEUES - 1);
    transmit_reset_mid_packet('{4}, 2);
    transmit_reset_mid_packet('{NUM_QUEUES - 1}, 3);
    transmit_reset_mid_packet('{3, NUM_QUEUES - 1}, 2);

    for (int domain = 0; domain < 3; domain++) begin
      $display("resets: %s reset while idle", names[domain]);
      if (domain == 2) mgmt_write_register(ADDRESS_QUANTUM + 8'd1, 99);
      reset_domain(domain, 20);
      random_traffic(20, {names[domain], " idle reset"});
      check_counters({names[domain], " idle reset"});

      for (int round = 0; round < 4; round++) begin
        $display("resets: %s reset in mid-traffic, round %0d", names[domain], round + 1);
        driver_abandon = domain == 0 && round % 2 == 0;
        for (int i = 0; i < 120; i++) send(random_packet());
        repeat ($urandom_range(300, 600)) @(posedge clk_core);
        if (domain != 2) wait (driver_mid_packet);
        // Cut a packet that the transmit side is sending, which must end with an abort word after a core reset and
        // stop without its last word after a transmit reset
        if (domain == 1 || (domain == 2 && round % 2 == 1)) wait (receiving);
        reset_domain(domain, $urandom_range(3, 30));
        drain({names[domain], " mid-traffic reset"});
        driver_abandon = 0;
        check_counters({names[domain], " mid-traffic reset"});
      end
    end

    // Ingress FIFO full, its read pointer at 5 modulo 16, then ingress reset mid-packet. A read side
    // left out of the reset would see 2 * FIFO_DEPTH - 5 entries and replay flushed words.
    $display("resets: ingress reset mid-packet with the ingress FIFO backed up");
    wait_sent();
    mgmt_write_register(ADDRESS_PAUSE, '1);
    backpressure_cycles = 0;
    // Pad through the queues other than queue 1, half a region each, so that the read pointer lands on 5 once
    // queue 1 has taken its region
    pad_words = int'((64'd5 + 64'(4 * FIFO_DEPTH) - 64'(REGION_WORDS) - words_since_link_reset % 64'(2 * FIFO_DEPTH)) %
                     64'(2 * FIFO_DEPTH));
    if (pad_words * BYTES < 16) pad_words += 2 * FIFO_DEPTH;
    pad_queue = 0;
    while (pad_words > 0) begin
      int chunk = pad_words > REGION_WORDS / 2 ? REGION_WORDS / 2 : pad_words;
      send(make_packet(pad_queue, chunk * BYTES, 0));
      pad_words -= chunk;
      pad_queue = pad_queue == 0 ? 2 : pad_queue + 1;
    end
    // Short packets, so that the flushed FIFO holds whole packets
    packet_words = FIFO_DEPTH / 4 * BYTES >= 8 ? FIFO_DEPTH / 4 : (8 + BYTES - 1) / BYTES;
    for (int i = 0; i < (REGION_WORDS + FIFO_DEPTH) / packet_words + 4; i++) send(make_packet(1, packet_words * BYTES, 0));
    waited = 0;
    while (backpressure_run < 60 || !driver_mid_packet) begin
      @(posedge clk_ing);
      if (++waited > 100000) fail("ingress port never backed up");
    end
    must_before = pending_due();
    read_pointer = words_since_link_reset - 64'(FIFO_DEPTH + 1);
    $display("resets: port held off %0d cycles, FIFO read pointer %0d and write pointer %0d (modulo %0d), %0d packets due",
             backpressure_run, read_pointer % 64'(2 * FIFO_DEPTH), (read_pointer + 64'(FIFO_DEPTH)) % 64'(2 * FIFO_DEPTH),
             2 * FIFO_DEPTH, must_before);
    if (read_pointer % 64'(2 * FIFO_DEPTH) != 5) fail("ingress FIFO read pointer not at 5 before the reset");
    reset_domain(0, 10);
    mgmt_write_register(ADDRESS_PAUSE, '0);
    drain("backed-up ingress reset");
    check_counters("backed-up ingress reset");
    random_traffic(40, "after backed-up ingress reset");
    $display("resets: delivered %0d, dropped as bad %0d, lost to resets %0d, aborted %0d",
             total_delivered, total_bad, total_lost, total_aborted);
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
    input_held = value[2];
    output_held = value[3];
    #(tcr_period - tcr_period / 2) tcr_clk = 0;
    tcr_update = 0;
    if (seen !== previous) fail($sformatf("%s: tcr_do read back %b, expected %b", what, seen, previous));
    repeat (4) @(posedge test_clk);
  endtask

  task automatic test_tcr();
    logic [DATA_WIDTH-1:0] held_data;
    int waited = 0;
    $display("tcr: reset to functional mode");
    tcr_rst_n = 0;
    #(tcr_period) tcr_rst_n = 1;
    repeat (10) @(posedge clk_ing);
    if (!ing_ready || !mgmt_ready) fail("tcr: ports closed in functional mode");

    // Keep a packet waiting at the transmit port for both holds
    transmit_stall_percent = 100;
    send(make_packet($urandom_range(0, NUM_QUEUES - 1), 8 + BYTES, 0));
    while (!tx_valid) begin
      @(posedge clk_tx);
      if (++waited > 2000) fail("tcr: packet never reached the transmit port");
    end

    $display("tcr: output hold");
    tcr_load(4'b1000, 4'b0000, "output hold");
    repeat (3) @(posedge clk_tx);
    if (ing_ready || tx_valid || tx_frame || mgmt_ready) fail("tcr: output hold leaves a port active");

    $display("tcr: input hold");
    tcr_load(4'b0100, 4'b1000, "input hold");
    if (!ing_ready || !mgmt_ready || !tx_valid) fail("tcr: input hold closed an output");
    held_data = tx_data;
    transmit_stall_percent = 0;
    repeat (20) begin
      @(posedge clk_tx);
      if (!tx_valid || !tx_sop || tx_data !== held_data) fail("tcr: transmit word taken during input hold");
    end
    transmit_stall_percent = 100;

    // Offer a whole packet at the ingress port, which input hold must keep from the block
    ingress_hidden = 1;
    send(make_packet($urandom_range(0, NUM_QUEUES - 1), 8 + BYTES, 0));
    wait_sent();
    ingress_hidden = 0;
    @(posedge clk_tx);
    #(DRIVE_DELAY);
    mgmt_valid = 1;
    mgmt_write = 1;
    mgmt_addr  = ADDRESS_PAUSE;
    mgmt_wdata = '1;
    @(posedge clk_tx);
    #(DRIVE_DELAY) mgmt_valid = 0;
    tcr_load(4'b0000, 4'b0100, "functional");
    mgmt_expect(ADDRESS_PAUSE, 0, "tcr: write during input hold");
    transmit_stall_percent = 30;
    drain("input hold");
    check_counters("input hold");

    // Capture mode: test mode without scan enable, since a stitched netlist shifts its flops while scan enable is on
    $display("tcr: test mode on the test clock with every reset asserted");
    tcr_load(4'b0010, 4'b0000, "test mode");
    functional_clocks = 0;
    mgmt_on_test_clock = 1;
    rst_ing_n = 0;
    rst_core_n = 0;
    rst_tx_n = 0;
    repeat (10) @(posedge test_clk);
    if (!mgmt_ready || !ing_ready) fail("tcr: resets not held off in test mode");
    mgmt_write_register(ADDRESS_QUANTUM + 8'd1, 32'h2A5);
    mgmt_expect(ADDRESS_QUANTUM + 8'd1, 32'h2A5, "tcr: register access on the test clock");

    $display("tcr: shift mode");
    tcr_load(4'b1111, 4'b0010, "shift mode");
    if (ing_ready || mgmt_ready || tx_valid) fail("tcr: shift mode leaves a port active");

    $display("tcr: asynchronous reset back to functional mode");
    tcr_rst_n = 0;
    input_held = 0;
    output_held = 0;
    idle_frame_queue = 0;
    #(tcr_period / 3) tcr_rst_n = 1;
    mgmt_on_test_clock = 0;
    functional_clocks = 1;
    repeat (10) @(posedge clk_tx);
    if (ing_ready || mgmt_ready) fail("tcr: functional resets not effective after leaving test mode");
    tcr_load(4'b0000, 4'b0000, "after reset");
    #(1300) rst_core_n = 1;
    #(900) rst_ing_n = 1;
    #(700) rst_tx_n = 1;
    repeat (20) @(posedge clk_tx);
    receiving = 0;
    clear_counts();
    mgmt_expect(ADDRESS_QUANTUM + 8'd1, DEFAULT_QUANTUM, "tcr: quantum after functional reset");
    random_traffic(30, "after test mode");
    check_counters("after test mode");
  endtask

  task automatic test_workload();
    realtime start = $realtime;
    $display("workload: %0d random packets, stalls on both sides", WORKLOAD_PACKETS);
    random_traffic(WORKLOAD_PACKETS, "workload");
    $display("workload: delivered %0d, dropped as bad %0d", total_delivered, total_bad);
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
    // Error pulses start a quarter period minus DRIVE_DELAY after the edge, so shorter periods are refused
    if (!digits || text.atoi() < 4 * DRIVE_DELAY) begin
      fail($sformatf("+%s=%s must be a whole number of ps from %0d to 999999999", name, text, 4 * DRIVE_DELAY));
      return period;
    end
    return text.atoi();
  endfunction

  initial begin
    int slowest;
    wait (clocks_ready);
    slowest = ingress_period;
    if (core_period > slowest) slowest = core_period;
    if (transmit_period > slowest) slowest = transmit_period;
    #(WATCHDOG_CYCLES * slowest);
    fail("watchdog expired");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    verbose = $test$plusargs("verbose");

    // Set the periods
    ingress_period = period_plusarg("clk_ing_ps", ingress_period);
    core_period = period_plusarg("clk_core_ps", core_period);
    transmit_period = period_plusarg("clk_tx_ps", transmit_period);
    test_period = period_plusarg("test_clk_ps", test_period);
    tcr_period = period_plusarg("tcr_clk_ps", tcr_period);
    // Sign-off appends +period_ns (the ingress period) to every run, and the bench ignores it. Each run sets
    // every clock with its own plusarg, and reading it would slow only the ingress side of the default runs
    clocks_ready = 1;

    $display("bench: %0d queues, test %s", NUM_QUEUES, test_name);
    $display("bench: periods clk_ing %0d, clk_core %0d, clk_tx %0d, test_clk %0d, tcr_clk %0d ps",
             ingress_period, core_period, transmit_period, test_period, tcr_period);
    if (test_name != "traffic" && test_name != "resets" && test_name != "tcr" && test_name != "workload" &&
        test_name != "all")
      fail({"unknown test ", test_name});
    power_on();
    if (test_name == "workload") test_workload();
    if (test_name == "traffic" || test_name == "all") test_traffic();
    if (test_name == "resets" || test_name == "all") test_resets();
    if (test_name == "tcr" || test_name == "all") test_tcr();
    $display("bench: %0d packets delivered, %0d dropped as bad, %0d lost to resets, %0d aborted",
             total_delivered, total_bad, total_lost, total_aborted);
    passed = !failed;
    $finish;
  end

endmodule

module packet_buffer_r2_tb;
  localparam int DATA_WIDTH = 128;
  localparam int NUM_QUEUES = 9;
  localparam int NUM_SCAN_CHAINS = 16;

  wire                            clk_ing, clk_core, clk_tx, test_clk, tcr_clk;
  wire                            rst_ing_n, rst_core_n, rst_tx_n, tcr_rst_n;
  wire                            ing_valid, ing_ready, ing_sop, ing_eop, ing_error;
  wire [DATA_WIDTH-1:0]           ing_data, tx_data;
  wire [$clog2(DATA_WIDTH/8)-1:0] ing_bytes, tx_bytes;
  wire [$clog2(NUM_QUEUES)-1:0]   ing_queue, tx_frame_queue;
  wire                            tx_valid, tx_ready, tx_sop, tx_eop, tx_abort, tx_frame;
  wire                            mgmt_valid, mgmt_ready, mgmt_write, mgmt_rvalid;
  wire [7:0]                      mgmt_addr;
  wire [31:0]                     mgmt_wdata, mgmt_rdata;
  wire [NUM_SCAN_CHAINS-1:0]      scan_in, scan_out;
  wire                            tcr_di, tcr_update, tcr_do;

  packet_buffer dut (.*);

  pb_bench #(
    .DATA_WIDTH      (DATA_WIDTH),
    .NUM_QUEUES      (NUM_QUEUES),
    .MAX_PACKET_WORDS(16),
    .FIFO_DEPTH      (16),
    .REGION_WORDS    (16),
    .NUM_SCAN_CHAINS (NUM_SCAN_CHAINS)
  ) u_bench (.*);
endmodule
