// Reduced packet buffer testbench

module packet_buffer_reduced_tb;
  localparam int DATA_WIDTH = 16;
  localparam int NUM_QUEUES = 2;
  localparam int NUM_SCAN_CHAINS = 4;

  wire                            clk_ing, clk_core, clk_eg, test_clk, tcr_clk;
  wire                            rst_ing_n, rst_core_n, rst_eg_n, tcr_rst_n;
  wire                            ing_valid, ing_ready, ing_sop, ing_eop, ing_error;
  wire [DATA_WIDTH-1:0]           ing_data, eg_data;
  wire [$clog2(DATA_WIDTH/8)-1:0] ing_bytes, eg_bytes;
  wire [$clog2(NUM_QUEUES)-1:0]   ing_queue, eg_frame_queue;
  wire                            eg_valid, eg_ready, eg_sop, eg_eop, eg_abort, eg_frame;
  wire                            mgmt_valid, mgmt_ready, mgmt_write, mgmt_rvalid;
  wire [7:0]                      mgmt_addr;
  wire [31:0]                     mgmt_wdata, mgmt_rdata;
  wire [NUM_SCAN_CHAINS-1:0]      scan_in, scan_out;
  wire                            tcr_di, tcr_update, tcr_do;

  packet_buffer_reduced dut (.*);

  pb_bench #(
    .REDUCED         (1'b1),
    .DATA_WIDTH      (DATA_WIDTH),
    .NUM_QUEUES      (NUM_QUEUES),
    .MAX_PACKET_WORDS(32),
    .FIFO_DEPTH      (8),
    .REGION_WORDS    (128),
    .NUM_SCAN_CHAINS (NUM_SCAN_CHAINS)
  ) u_bench (.*);
endmodule
