// Band input terms

module band_input_terms #(
  parameter int WIDTH = 41
) (
  input  logic                      clk,
  input  logic [3:0][4:0][2:0]      sample_digit,
  input  logic [3:0][17:0]          new_coefficient,
  input  logic [3:0][17:0]          old_coefficient,
  input  logic                      restart_at6,
  output logic [2:0][WIDTH-1:0]     terms
);

  localparam int DIGITS = 5;
  localparam int SHIFT = 5;
  localparam int ROWS = 4 * DIGITS;
  localparam int TOP = SHIFT + 2 * DIGITS - 2;
  localparam int OLD_WORDS = 3;

  // Copy the digits beside the trees, so that the route from the input stage has a clock of its own
  logic [3:0][4:0][2:0] digit;

  always_ff @(posedge clk) begin
    digit <= sample_digit;
  end

  // Form the products of one block in both of its places, with the input as multiplier
  logic [ROWS+4:0][WIDTH-1:0]           old_operand;
  logic [ROWS+OLD_WORDS+4:0][WIDTH-1:0] new_operand;
  logic [3:0][WIDTH-1:0]      old_correction;
  logic [3:0][WIDTH-1:0]      new_correction;
  logic [3:0]                 old_top;
  logic [3:0]                 new_top;

  for (genvar s = 0; s < 4; s++) begin : g_sample
    logic [DIGITS-1:0][WIDTH-1:0] old_rows;
    logic [DIGITS-1:0][WIDTH-1:0] new_rows;

    booth_rows #(
      .DATA_WIDTH (18),
      .DIGITS     (DIGITS),
      .SHIFT      (SHIFT),
      .WIDTH      (WIDTH)
    ) u_old (
      .data         (old_coefficient[s]),
      .digit        (digit[s]),
      .row          (old_rows),
      .negative_top (old_top[s]),
      .correction   (old_correction[s])
    );

    booth_rows #(
      .DATA_WIDTH (18),
      .DIGITS     (DIGITS),
      .SHIFT      (SHIFT),
      .WIDTH      (WIDTH)
    ) u_new (
      .data         (new_coefficient[s]),
      .digit        (digit[s]),
      .row          (new_rows),
      .negative_top (new_top[s]),
      .correction   (new_correction[s])
    );

    for (genvar p = 0; p < DIGITS; p++) begin : g_place
      assign old_operand[DIGITS*s+p] = old_rows[p];
      assign new_operand[DIGITS*s+p] = new_rows[p];
    end
  end

  // Add the +1 of each negative top digit as a word of its own, which saves a counter
  for (genvar s = 0; s < 4; s++) begin : g_top
    assign old_operand[ROWS+s] = WIDTH'(old_top[s]) << TOP;
    assign new_operand[ROWS+s] = WIDTH'(new_top[s]) << TOP;
  end

  assign old_operand[ROWS+4] = old_correction[0] + old_correction[1] + old_correction[2] + old_correction[3];
  assign new_operand[ROWS+4] = new_correction[0] + new_correction[1] + new_correction[2] + new_correction[3];

  // Reduce the older place to three words and keep it for the next block
  logic [OLD_WORDS-1:0][WIDTH-1:0] old_sum;
  logic [OLD_WORDS-1:0][WIDTH-1:0] old_terms;

  csa_tree #(
    .COUNT   (ROWS + 5),
    .WIDTH   (WIDTH),
    .OUTPUTS (OLD_WORDS)
  ) u_old_tree (
    .operand (old_operand),
    .result  (old_sum)
  );

  always_ff @(posedge clk) begin
    old_terms <= old_sum;
  end

  // Drop the older place when block k-1 restarts. The mark is copied here to keep its fan-out low.
  logic zero_old;

  always_ff @(posedge clk) begin
    zero_old <= restart_at6;
  end

  // Join the newer place with the previous block's older place
  for (genvar w = 0; w < OLD_WORDS; w++) begin : g_old
    assign new_operand[ROWS+5+w] = old_terms[w] & {WIDTH{~zero_old}};
  end

  // Keep three words, which saves a level of the tree; the band row adds the third one
  logic [2:0][WIDTH-1:0] new_sum;

  csa_tree #(
    .COUNT   (ROWS + OLD_WORDS + 5),
    .WIDTH   (WIDTH),
    .OUTPUTS (3)
  ) u_new_tree (
    .operand (new_operand),
    .result  (new_sum)
  );

  // Clear the terms of a restart block, whose inputs all come before it
  always_ff @(posedge clk) begin
    terms <= new_sum & {3{{WIDTH{~restart_at6}}}};
  end

endmodule
