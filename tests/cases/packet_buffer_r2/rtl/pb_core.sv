// Packet queues

module pb_core #(
  parameter int DATA_WIDTH = 64,
  parameter int NUM_BANKS = 2,
  parameter int QUEUES_PER_BANK = 4,
  parameter int QUEUES_PER_DESCRIPTOR_RAM = 2,
  parameter int MAX_PACKET_WORDS = 32,
  parameter int FIFO_DEPTH = 16,
  localparam int NUM_QUEUES = NUM_BANKS * QUEUES_PER_BANK,
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES),
  localparam int BYTE_BITS = $clog2(DATA_WIDTH / 8),
  localparam int WORD_WIDTH = DATA_WIDTH + BYTE_BITS + QUEUE_BITS + 3,
  localparam int FREE_BITS = $clog2(FIFO_DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ingress_link_rst_n,
  input  logic                  transmit_link_rst_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WORD_WIDTH-1:0] in_word,

  input  logic                  request_valid,
  output logic                  request_ready,
  input  logic [QUEUE_BITS-1:0] request_queue,

  output logic                  out_valid,
  output logic [WORD_WIDTH-1:0] out_word,
  input  logic [FREE_BITS-1:0]  out_free,

  output logic [NUM_QUEUES-1:0] queue_ready
);

  localparam int RAM_WORDS = 256;
  localparam int RAM_WIDTH = 16;
  localparam int SLICES = DATA_WIDTH / RAM_WIDTH;
  // Regions are rings with a wrap bit, so each gets the largest power of two that fits
  localparam int REGION_WORDS = 2 ** ($clog2(RAM_WORDS / QUEUES_PER_BANK + 1) - 1);
  localparam int REGION_BITS = $clog2(REGION_WORDS);
  localparam int NUM_DESCRIPTOR_RAMS = (NUM_QUEUES + QUEUES_PER_DESCRIPTOR_RAM - 1) / QUEUES_PER_DESCRIPTOR_RAM;
  localparam int DESCRIPTOR_REGION = RAM_WORDS / QUEUES_PER_DESCRIPTOR_RAM;
  localparam int DESCRIPTOR_BITS = $clog2(DESCRIPTOR_REGION);
  localparam int LENGTH_BITS = $clog2(MAX_PACKET_WORDS);
  localparam int BANK_BITS = NUM_BANKS > 1 ? $clog2(NUM_BANKS) : 1;
  localparam int DESCRIPTOR_RAM_BITS = NUM_DESCRIPTOR_RAMS > 1 ? $clog2(NUM_DESCRIPTOR_RAMS) : 1;

  typedef enum logic [1:0] {ENGINE_IDLE, ENGINE_DESCRIPTOR, ENGINE_DATA} engine_state_t;

  // Input word fields
  logic [DATA_WIDTH-1:0] in_data;
  logic                  in_sop, in_eop, in_error;
  logic [BYTE_BITS-1:0]  in_bytes;
  logic [QUEUE_BITS-1:0] in_queue;

  assign {in_error, in_queue, in_bytes, in_eop, in_sop, in_data} = in_word;

  // Queue pointers
  logic [REGION_BITS:0]     write_pointer [NUM_QUEUES];
  logic [REGION_BITS:0]     read_pointer [NUM_QUEUES];
  logic [DESCRIPTOR_BITS:0] descriptor_write [NUM_QUEUES];
  logic [DESCRIPTOR_BITS:0] descriptor_read [NUM_QUEUES];

  // Packet assembly
  logic                  assembly_active, assembly_drop;
  logic [QUEUE_BITS-1:0] assembly_queue;
  logic [REGION_BITS:0]  assembly_pointer;
  logic [LENGTH_BITS:0]  assembly_words;

  // Read engine
  engine_state_t         engine_state;
  logic [QUEUE_BITS-1:0] engine_queue;
  logic [REGION_BITS:0]  engine_pointer;
  logic [LENGTH_BITS:0]  engine_left;
  logic [BYTE_BITS-1:0]  engine_bytes;
  logic                  engine_first;

  // Output pipeline
  logic                  pipe_valid, pipe_null, pipe_sop, pipe_eop;
  logic [BYTE_BITS-1:0]  pipe_bytes;
  logic [QUEUE_BITS-1:0] pipe_queue;
  logic [BANK_BITS-1:0]  pipe_bank;

  // RAM ports
  logic [NUM_BANKS-1:0]           bank_write, bank_read;
  logic [7:0]                     bank_address [NUM_BANKS];
  logic [DATA_WIDTH-1:0]          bank_dout [NUM_BANKS];
  logic [NUM_DESCRIPTOR_RAMS-1:0] descriptor_ram_write, descriptor_ram_read;
  logic [7:0]                     descriptor_address [NUM_DESCRIPTOR_RAMS];
  logic [RAM_WIDTH-1:0]           descriptor_din;
  logic [RAM_WIDTH-1:0]           descriptor_dout [NUM_DESCRIPTOR_RAMS];

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [QUEUE_BITS-1:0] queue);
    return BANK_BITS'(queue / QUEUES_PER_BANK);
  endfunction

  function automatic logic [DESCRIPTOR_RAM_BITS-1:0] descriptor_ram_of(input logic [QUEUE_BITS-1:0] queue);
    return DESCRIPTOR_RAM_BITS'(queue / QUEUES_PER_DESCRIPTOR_RAM);
  endfunction

  function automatic logic [7:0] data_address(input logic [QUEUE_BITS-1:0] queue, input logic [REGION_BITS:0] pointer);
    return 8'((int'(queue) % QUEUES_PER_BANK) * REGION_WORDS + int'(pointer[REGION_BITS-1:0]));
  endfunction

  function automatic logic [7:0] descriptor_index(input logic [QUEUE_BITS-1:0] queue,
                                                  input logic [DESCRIPTOR_BITS:0] pointer);
    return 8'((int'(queue) % QUEUES_PER_DESCRIPTOR_RAM) * DESCRIPTOR_REGION + int'(pointer[DESCRIPTOR_BITS-1:0]));
  endfunction

  // Decide what the head word of the ingress FIFO does
  logic [QUEUE_BITS-1:0] start_queue, target_queue;
  logic                  start_bad;
  logic [REGION_BITS:0]  target_pointer, boundary, used;
  logic [LENGTH_BITS:0]  target_words;
  logic                  target_drop, orphan, oversize, discard, space, commit;
  logic                  want_write, want_read, conflict, write_go, read_go, write_turn;
  logic [BANK_BITS-1:0]  write_bank, read_bank;
  logic [DESCRIPTOR_RAM_BITS-1:0] write_descriptor_ram, read_descriptor_ram;
  logic                  read_is_descriptor, request_empty, issue_room;

  // A first word that names no queue drops its packet, and queue 0 stands in so that no array is read out of range
  assign start_bad      = 32'(in_queue) >= NUM_QUEUES;
  assign start_queue    = start_bad ? '0 : in_queue;
  assign target_queue   = in_sop ? start_queue : assembly_queue;
  assign target_pointer = in_sop ? write_pointer[start_queue] : assembly_pointer;
  assign target_words   = in_sop ? '0 : assembly_words;
  assign target_drop    = in_sop ? start_bad : assembly_drop;
  assign orphan         = !in_sop && !assembly_active;
  assign oversize       = target_words == (LENGTH_BITS + 1)'(MAX_PACKET_WORDS);
  assign discard        = orphan || target_drop || oversize;
  assign commit         = in_eop && !discard && !in_error;

  // Words still owed to the transmit side bound the free space of the queue being read
  assign boundary = (engine_state == ENGINE_DATA && engine_queue == target_queue) ? engine_pointer
                                                                                 : read_pointer[target_queue];
  assign used     = target_pointer - boundary;
  assign space    = !used[REGION_BITS];

  assign write_bank           = bank_of(target_queue);
  assign write_descriptor_ram = descriptor_ram_of(target_queue);
  assign want_write           = in_valid && !discard && space;

  // Read engine requests
  assign request_empty      = descriptor_read[request_queue] == descriptor_write[request_queue];
  assign issue_room         = out_free > FREE_BITS'(pipe_valid);
  assign read_is_descriptor = engine_state == ENGINE_IDLE;
  assign read_bank          = bank_of(engine_queue);
  assign read_descriptor_ram = descriptor_ram_of(request_queue);
  assign want_read          = (engine_state == ENGINE_IDLE && request_valid && !request_empty) ||
                              (engine_state == ENGINE_DATA && issue_room);

  // Share each single-port RAM between writer and reader, taking turns on a clash
  assign conflict = want_write && want_read &&
                    (read_is_descriptor ? (commit && write_descriptor_ram == read_descriptor_ram)
                                        : (write_bank == read_bank));
  assign write_go = want_write && !(conflict && !write_turn);
  assign read_go  = want_read && !(conflict && write_turn);
  assign in_ready = in_valid && (discard || write_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)        write_turn <= 1'b0;
    else if (conflict) write_turn <= !write_turn;
  end

  // Assemble packets from the ingress FIFO
  always_ff @(posedge clk or negedge ingress_link_rst_n) begin
    if (!ingress_link_rst_n) begin
      assembly_active  <= 1'b0;
      assembly_drop    <= 1'b0;
      assembly_queue   <= '0;
      assembly_pointer <= '0;
      assembly_words   <= '0;
    end else if (in_ready && !orphan) begin
      assembly_active  <= !in_eop;
      assembly_drop    <= target_drop || oversize;
      assembly_queue   <= target_queue;
      assembly_pointer <= target_pointer + (REGION_BITS + 1)'(!discard);
      assembly_words   <= target_words + (LENGTH_BITS + 1)'(!discard);
    end
  end

  // Serve transmit requests
  logic [RAM_WIDTH-1:0]  fetched;
  logic [LENGTH_BITS:0]  fetched_words;

  assign fetched       = descriptor_dout[descriptor_ram_of(engine_queue)];
  assign fetched_words = (LENGTH_BITS + 1)'(fetched[LENGTH_BITS-1:0]) + 1'b1;
  assign request_ready = engine_state == ENGINE_IDLE && request_valid &&
                         (request_empty ? issue_room : read_go);

  always_ff @(posedge clk or negedge transmit_link_rst_n) begin
    if (!transmit_link_rst_n) begin
      engine_state   <= ENGINE_IDLE;
      engine_queue   <= '0;
      engine_pointer <= '0;
      engine_left    <= '0;
      engine_bytes   <= '0;
      engine_first   <= 1'b0;
      pipe_valid     <= 1'b0;
      pipe_null      <= 1'b0;
      pipe_sop       <= 1'b0;
      pipe_eop       <= 1'b0;
      pipe_bytes     <= '0;
      pipe_queue     <= '0;
      pipe_bank      <= '0;
    end else begin
      pipe_valid <= 1'b0;
      case (engine_state)
        ENGINE_IDLE: begin
          if (request_ready) begin
            engine_queue <= request_queue;
            if (request_empty) begin
              pipe_valid <= 1'b1;
              pipe_null  <= 1'b1;
              pipe_sop   <= 1'b0;
              pipe_eop   <= 1'b0;
              pipe_bytes <= '0;
              pipe_queue <= request_queue;
            end else begin
              engine_state <= ENGINE_DESCRIPTOR;
            end
          end
        end
        ENGINE_DESCRIPTOR: begin
          engine_pointer <= read_pointer[engine_queue];
          engine_left    <= fetched_words;
          engine_bytes   <= fetched[LENGTH_BITS +: BYTE_BITS];
          engine_first   <= 1'b1;
          engine_state   <= ENGINE_DATA;
        end
        default: begin
          if (read_go) begin
            pipe_valid     <= 1'b1;
            pipe_null      <= 1'b0;
            pipe_sop       <= engine_first;
            pipe_eop       <= engine_left == 1;
            pipe_bytes     <= engine_left == 1 ? engine_bytes : '0;
            pipe_queue     <= engine_queue;
            pipe_bank      <= read_bank;
            engine_pointer <= engine_pointer + 1'b1;
            engine_left    <= engine_left - 1'b1;
            engine_first   <= 1'b0;
            if (engine_left == 1) engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign out_valid = pipe_valid;
  assign out_word  = {pipe_null, pipe_queue, pipe_bytes, pipe_eop, pipe_sop,
                      pipe_null ? DATA_WIDTH'(0) : bank_dout[pipe_bank]};

  // Update the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        write_pointer[q]    <= '0;
        read_pointer[q]     <= '0;
        descriptor_write[q] <= '0;
        descriptor_read[q]  <= '0;
      end
      queue_ready <= '0;
    end else begin
      if (in_ready && commit) begin
        write_pointer[target_queue]    <= target_pointer + 1'b1;
        descriptor_write[target_queue] <= descriptor_write[target_queue] + 1'b1;
      end
      if (engine_state == ENGINE_DESCRIPTOR) begin
        read_pointer[engine_queue]    <= read_pointer[engine_queue] + (REGION_BITS + 1)'(fetched_words);
        descriptor_read[engine_queue] <= descriptor_read[engine_queue] + 1'b1;
      end
      for (int q = 0; q < NUM_QUEUES; q++) queue_ready[q] <= descriptor_read[q] != descriptor_write[q];
    end
  end

  // Drive the RAM ports
  assign descriptor_din = RAM_WIDTH'({in_bytes, target_words[LENGTH_BITS-1:0]});

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_write[b]   = write_go && write_bank == BANK_BITS'(b);
      bank_read[b]    = read_go && !read_is_descriptor && read_bank == BANK_BITS'(b);
      bank_address[b] = bank_write[b] ? data_address(target_queue, target_pointer)
                                      : data_address(engine_queue, engine_pointer);
    end
    for (int d = 0; d < NUM_DESCRIPTOR_RAMS; d++) begin
      descriptor_ram_write[d]  = write_go && commit && write_descriptor_ram == DESCRIPTOR_RAM_BITS'(d);
      descriptor_ram_read[d]   = read_go && read_is_descriptor && read_descriptor_ram == DESCRIPTOR_RAM_BITS'(d);
      descriptor_address[d]    = descriptor_ram_write[d]
                                 ? descriptor_index(target_queue, descriptor_write[target_queue])
                                 : descriptor_index(request_queue, descriptor_read[request_queue]);
    end
  end

  // Packet data RAMs
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    for (genvar s = 0; s < SLICES; s++) begin : gen_slice
      RM_IHPSG13_1P_256x16_c2_bm_bist u_ram (
        .A_CLK      (clk),
        .A_MEN      (bank_write[b] || bank_read[b]),
        .A_WEN      (bank_write[b]),
        .A_REN      (bank_read[b]),
        .A_ADDR     (bank_address[b]),
        .A_DIN      (in_data[RAM_WIDTH*s +: RAM_WIDTH]),
        .A_DLY      (1'b1),
        .A_DOUT     (bank_dout[b][RAM_WIDTH*s +: RAM_WIDTH]),
        .A_BM       ({RAM_WIDTH{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'h00),
        .A_BIST_DIN ({RAM_WIDTH{1'b0}}),
        .A_BIST_BM  ({RAM_WIDTH{1'b0}})
      );
    end
  end

  // Descriptor RAMs
  for (genvar d = 0; d < NUM_DESCRIPTOR_RAMS; d++) begin : gen_descriptor
    RM_IHPSG13_1P_256x16_c2_bm_bist u_ram (
      .A_CLK      (clk),
      .A_MEN      (descriptor_ram_write[d] || descriptor_ram_read[d]),
      .A_WEN      (descriptor_ram_write[d]),
      .A_REN      (descriptor_ram_read[d]),
      .A_ADDR     (descriptor_address[d]),
      .A_DIN      (descriptor_din),
      .A_DLY      (1'b1),
      .A_DOUT     (descriptor_dout[d]),
      .A_BM       ({RAM_WIDTH{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'h00),
      .A_BIST_DIN ({RAM_WIDTH{1'b0}}),
      .A_BIST_BM  ({RAM_WIDTH{1'b0}})
    );
  end

  // A queue never holds more packets than its descriptor region, and only queues that exist are written or read
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++)
        assert ((descriptor_write[q] - descriptor_read[q]) <= (DESCRIPTOR_BITS + 1)'(DESCRIPTOR_REGION));
      if (write_go) assert (int'(target_queue) < NUM_QUEUES);
      if (request_valid) assert (int'(request_queue) < NUM_QUEUES);
    end
  end

endmodule
