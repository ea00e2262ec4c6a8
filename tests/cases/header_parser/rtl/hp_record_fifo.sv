// Record FIFO between the parse clock and the divided clock

module hp_record_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2,
  localparam int POINTER_BITS = $clog2(DEPTH) + 1
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  if (DEPTH < 2 || (DEPTH & (DEPTH - 1)) != 0) begin : gen_depth_check
    $error("hp_record_fifo: DEPTH must be a power of two, at least 2");
  end

  // Both clocks come from one source, so each side compares the other's binary pointer directly and the
  // paths between them are timed. A side may see the other's move one edge late, never early.
  logic [POINTER_BITS-1:0] write_pointer, read_pointer;
  logic [WIDTH-1:0]        slots [DEPTH];
  logic                    write_open;

  // Write side
  assign write_ready = write_open && (write_pointer - read_pointer) != POINTER_BITS'(DEPTH);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open    <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_open <= 1'b1;
      if (write_valid && write_ready) write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready) slots[write_pointer[POINTER_BITS-2:0]] <= write_data;
  end

  // Read side
  assign read_valid = write_pointer != read_pointer;
  assign read_data  = slots[read_pointer[POINTER_BITS-2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n)                     read_pointer <= '0;
    else if (read_valid && read_ready)   read_pointer <= read_pointer + 1'b1;
  end

endmodule
