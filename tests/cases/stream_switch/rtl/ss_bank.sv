// Packet bank of one output

module ss_bank #(
  parameter int NUM_LANES = 4,
  parameter int LANE_BYTES = 4,
  localparam int WORD_BITS = 8 * LANE_BYTES,
  localparam int LANE_BITS = NUM_LANES > 1 ? $clog2(NUM_LANES) : 1,
  localparam int SLICES = LANE_BYTES / 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  read_rst_n,

  input  logic                                  read_request,
  input  logic [LANE_BITS-1:0]                  read_region,
  input  logic [5:0]                            read_address,
  input  logic                                  read_high,
  output logic [WORD_BITS-1:0]                  read_data,

  input  logic [NUM_LANES-1:0]                  write_request,
  input  logic [NUM_LANES-1:0][5:0]             write_address,
  input  logic [NUM_LANES-1:0][2*WORD_BITS-1:0] write_data,
  output logic [NUM_LANES-1:0]                  write_grant
);

  if (LANE_BYTES % 2 != 0 || NUM_LANES > 4) begin : gen_size_check
    $error("ss_bank: a bank word must fill whole 32-bit SRAMs, and a bank holds at most four regions");
  end

  // Take no read while the output's side is in reset. That reset is asserted at a core clock edge, so from the next
  // edge on neither the arbiter nor the SRAM pins follow the registers that it is clearing.
  logic read;

  assign read = read_request && read_rst_n;

  // Give the output's read the cycle, and otherwise grant the waiting inputs in turn, starting after the one
  // served last
  logic [LANE_BITS-1:0] last_writer, writer;
  logic                 write_any;

  always_comb begin
    write_any   = 1'b0;
    writer      = last_writer;
    write_grant = '0;
    if (!read) begin
      for (int k = 1; k <= NUM_LANES; k++) begin
        automatic logic [LANE_BITS-1:0] candidate = LANE_BITS'((int'(last_writer) + k) % NUM_LANES);
        if (!write_any && write_request[candidate]) begin
          write_any = 1'b1;
          writer    = candidate;
        end
      end
      write_grant[writer] = write_any;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)         last_writer <= '0;
    else if (write_any) last_writer <= writer;
  end

  // Bank word k of region i is at address 64i + k
  logic [7:0]             address;
  logic [2*WORD_BITS-1:0] stored;

  assign address = read ? 8'({read_region, read_address}) : 8'({writer, write_address[writer]});

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
      .A_CLK      (clk),
      .A_MEN      (read || write_any),
      .A_WEN      (write_any),
      .A_REN      (read),
      .A_ADDR     (address),
      .A_DIN      (write_data[writer][32 * slice +: 32]),
      .A_DLY      (1'b1),
      .A_DOUT     (stored[32 * slice +: 32]),
      .A_BM       (32'hFFFFFFFF),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'h00),
      .A_BIST_DIN (32'h00000000),
      .A_BIST_BM  (32'h00000000)
    );
  end

  // Read register, on the output's side. Capture the low word of the SRAM output in the cycle after a read and the
  // high word in the cycle after that, since the SRAM holds its last read until the next one.
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) read_data <= '0;
    else             read_data <= read_high ? stored[WORD_BITS +: WORD_BITS] : stored[WORD_BITS-1:0];
  end

endmodule
