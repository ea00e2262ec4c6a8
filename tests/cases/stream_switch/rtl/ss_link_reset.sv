// Link reset on the core clock

(* dont_touch = "true" *)
module ss_link_reset (
  input  logic clk,
  input  logic request_n,
  input  logic core_request_n,
  input  logic test_mode,
  output logic far_rst_n,
  output logic entered,
  output logic rst_n
);

  logic far_release_q, stage_q, reset_q, entered_q;

  // Catch a request of any length at once, and hold the far side of the link in reset until the core side has
  // entered reset as well, so that the far side never opens to a core side that has not yet been cleared
  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) far_release_q <= 1'b0;
    else            far_release_q <= far_release_q || !reset_q;
  end

  // Assert and release the core side at core clock edges, through two plain stages. The core domain's registers
  // take nothing from the link from the next edge on, so they never sample a flop that this reset is clearing.
  // Test mode holds the stages in reset.
  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      stage_q <= 1'b0;
      reset_q <= 1'b0;
    end else begin
      stage_q <= far_release_q;
      reset_q <= stage_q;
    end
  end

  // Tell the core domain's reset that the core side has entered reset since rst_core_n fell
  always_ff @(posedge clk or negedge core_request_n) begin
    if (!core_request_n) entered_q <= 1'b0;
    else                 entered_q <= entered_q || !reset_q;
  end

  assign far_rst_n  = far_release_q;
  assign entered    = entered_q;
  assign rst_n      = reset_q;

endmodule
