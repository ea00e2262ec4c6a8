// Per-bucket statistics

module hp_stats #(
  parameter int PACKET_COUNT_BITS = 24,
  parameter int BYTE_COUNT_BITS = 40,
  localparam int WIDTH = PACKET_COUNT_BITS + BYTE_COUNT_BITS,
  localparam int SLICES = WIDTH / 16
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         job_valid,
  output logic                         job_ready,
  input  logic [7:0]                   job_bucket,
  input  logic [15:0]                  job_length,

  input  logic                         select_valid,
  input  logic [7:0]                   select_bucket,
  input  logic                         select_clear,
  output logic                         busy,
  output logic [PACKET_COUNT_BITS-1:0] selected_packets,
  output logic [BYTE_COUNT_BITS-1:0]   selected_bytes
);

  if (WIDTH % 16 != 0) begin : gen_width_check
    $error("hp_stats: the packet and byte counts must fill whole 16-bit RAM slices");
  end

  typedef enum logic [1:0] {STATS_CLEAR, STATS_IDLE, STATS_UPDATE, STATS_FETCH} state_t;

  state_t      state;
  logic [7:0]  address_q;
  logic        job_pending, select_pending, clear_after;
  logic [7:0]  job_bucket_q, select_bucket_q;
  logic [15:0] job_length_q, update_length;
  logic        start_job, start_select;

  // RAM port
  logic             ram_enable, ram_write, ram_read;
  logic [7:0]       ram_address;
  logic [WIDTH-1:0] ram_in, ram_out;

  assign start_job    = state == STATS_IDLE && job_pending;
  assign start_select = state == STATS_IDLE && !job_pending && select_pending;
  assign job_ready    = !job_pending || start_job;
  assign busy         = state == STATS_CLEAR || select_pending;

  always_comb begin
    ram_enable  = 1'b0;
    ram_write   = 1'b0;
    ram_read    = 1'b0;
    ram_address = address_q;
    ram_in      = '0;
    case (state)
      STATS_CLEAR: begin
        ram_enable = 1'b1;
        ram_write  = 1'b1;
      end
      STATS_IDLE: begin
        ram_enable  = start_job || start_select;
        ram_read    = start_job || start_select;
        ram_address = start_job ? job_bucket_q : select_bucket_q;
      end
      STATS_UPDATE: begin
        ram_enable = 1'b1;
        ram_write  = 1'b1;
        ram_in     = {ram_out[WIDTH-1:PACKET_COUNT_BITS] + BYTE_COUNT_BITS'(update_length),
                      ram_out[PACKET_COUNT_BITS-1:0] + 1'b1};
      end
      default: begin
        ram_enable = clear_after;
        ram_write  = clear_after;
      end
    endcase
  end

  // Clear every bucket after reset, then serve update jobs ahead of management reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATS_CLEAR;
      address_q        <= '0;
      job_pending      <= 1'b0;
      job_bucket_q     <= '0;
      job_length_q     <= '0;
      update_length    <= '0;
      select_pending   <= 1'b0;
      select_bucket_q  <= '0;
      clear_after      <= 1'b0;
      selected_packets <= '0;
      selected_bytes   <= '0;
    end else begin
      case (state)
        STATS_CLEAR: begin
          address_q <= address_q + 1'b1;
          if (address_q == 8'hFF) state <= STATS_IDLE;
        end
        STATS_IDLE: begin
          if (start_job) begin
            state         <= STATS_UPDATE;
            address_q     <= job_bucket_q;
            update_length <= job_length_q;
          end else if (start_select) begin
            state     <= STATS_FETCH;
            address_q <= select_bucket_q;
          end
        end
        STATS_UPDATE: state <= STATS_IDLE;
        default: begin
          state            <= STATS_IDLE;
          select_pending   <= 1'b0;
          selected_packets <= ram_out[PACKET_COUNT_BITS-1:0];
          selected_bytes   <= ram_out[WIDTH-1:PACKET_COUNT_BITS];
        end
      endcase

      if (job_valid && job_ready) begin
        job_pending  <= 1'b1;
        job_bucket_q <= job_bucket;
        job_length_q <= job_length;
      end else if (start_job) begin
        job_pending <= 1'b0;
      end

      if (select_valid && !busy) begin
        select_pending  <= 1'b1;
        select_bucket_q <= select_bucket;
        clear_after     <= select_clear;
      end
    end
  end

  // Bucket RAMs, one 16-bit slice each
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    RM_IHPSG13_1P_256x16_c2_bm_bist u_ram (
      .A_CLK      (clk),
      .A_MEN      (ram_enable),
      .A_WEN      (ram_write),
      .A_REN      (ram_read),
      .A_ADDR     (ram_address),
      .A_DIN      (ram_in[16 * slice +: 16]),
      .A_DLY      (1'b1),
      .A_DOUT     (ram_out[16 * slice +: 16]),
      .A_BM       (16'hFFFF),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR(8'h00),
      .A_BIST_DIN (16'h0000),
      .A_BIST_BM  (16'h0000)
    );
  end

endmodule
