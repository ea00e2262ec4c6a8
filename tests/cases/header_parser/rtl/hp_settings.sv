// Classifier settings

module hp_settings
  import hp_pkg::*;
#(
  parameter int NUM_RULES = 16,
  parameter int QUEUE_BITS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  input  logic                                  write,
  input  logic [7:0]                            address,
  input  logic [31:0]                           write_data,
  output logic [31:0]                           read_data,

  output logic                                  stats_enable,
  output logic                                  spread,
  output logic [QUEUE_BITS-1:0]                 default_queue,
  output logic [319:0]                          hash_key,
  output logic [NUM_RULES-1:0][63:0]            rule_value,
  output logic [NUM_RULES-1:0][63:0]            rule_mask,
  output logic [NUM_RULES-1:0]                  rule_enable,
  output logic [NUM_RULES-1:0]                  rule_drop,
  output logic [NUM_RULES-1:0][QUEUE_BITS-1:0]  rule_queue
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_KEY     = 8'h10;
  localparam logic [7:0] ADDRESS_RULE    = 8'h40;
  localparam logic [7:0] ADDRESS_ACTION  = 8'h80;
  localparam int CONTROL_BITS = 4 + QUEUE_BITS;
  localparam int ACTION_BITS = 4 + QUEUE_BITS;

  // Each register word loads on its own gated clock, which scan enable holds open while the chains shift

  // Control
  logic                    control_clk;
  logic [CONTROL_BITS-1:0] control_q;

  hp_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (write && address == ADDRESS_CONTROL),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) control_q <= CONTROL_BITS'(3);
    else        control_q <= write_data[CONTROL_BITS-1:0];
  end

  assign stats_enable  = control_q[0];
  assign spread        = control_q[1];
  assign default_queue = control_q[4 +: QUEUE_BITS];

  // Hash key, word 0 holding key bytes 0 to 3 with byte 0 in bits 31 to 24
  for (genvar word = 0; word < 10; word++) begin : gen_key
    logic        key_clk;
    logic [31:0] key_q;

    hp_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && address == ADDRESS_KEY + 8'(word)),
      .test_enable(test_enable),
      .gated_clk  (key_clk)
    );

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) key_q <= DEFAULT_HASH_KEY[319 - 32 * word -: 32];
      else        key_q <= write_data;
    end

    assign hash_key[319 - 32 * word -: 32] = key_q;
  end

  // Rules: value low and high, mask low and high, then the action
  for (genvar rule = 0; rule < NUM_RULES; rule++) begin : gen_rule
    logic [3:0][31:0] words;

    for (genvar field = 0; field < 4; field++) begin : gen_word
      logic        word_clk;
      logic [31:0] word_q;

      hp_clock_gate u_gate (
        .clk        (clk),
        .enable     (write && address == ADDRESS_RULE + 8'(4 * rule + field)),
        .test_enable(test_enable),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) word_q <= '0;
        else        word_q <= write_data;
      end

      assign words[field] = word_q;
    end

    logic                   action_clk;
    logic [ACTION_BITS-1:0] action_q;

    hp_clock_gate u_gate_action (
      .clk        (clk),
      .enable     (write && address == ADDRESS_ACTION + 8'(rule)),
      .test_enable(test_enable),
      .gated_clk  (action_clk)
    );

    always_ff @(posedge action_clk or negedge rst_n) begin
      if (!rst_n) action_q <= '0;
      else        action_q <= write_data[ACTION_BITS-1:0];
    end

    assign rule_value[rule]  = {words[1], words[0]};
    assign rule_mask[rule]   = {words[3], words[2]};
    assign rule_enable[rule] = action_q[0];
    assign rule_drop[rule]   = action_q[1];
    assign rule_queue[rule]  = action_q[4 +: QUEUE_BITS];
  end

  // Read back
  always_comb begin
    read_data = '0;
    if (address == ADDRESS_CONTROL) read_data = 32'(control_q);
    for (int word = 0; word < 10; word++)
      if (address == ADDRESS_KEY + 8'(word)) read_data = hash_key[319 - 32 * word -: 32];
    for (int rule = 0; rule < NUM_RULES; rule++) begin
      if (address == ADDRESS_RULE + 8'(4 * rule))     read_data = rule_value[rule][31:0];
      if (address == ADDRESS_RULE + 8'(4 * rule + 1)) read_data = rule_value[rule][63:32];
      if (address == ADDRESS_RULE + 8'(4 * rule + 2)) read_data = rule_mask[rule][31:0];
      if (address == ADDRESS_RULE + 8'(4 * rule + 3)) read_data = rule_mask[rule][63:32];
      if (address == ADDRESS_ACTION + 8'(rule)) begin
        read_data[0]            = rule_enable[rule];
        read_data[1]            = rule_drop[rule];
        read_data[4 +: QUEUE_BITS] = rule_queue[rule];
      end
    end
  end

endmodule
