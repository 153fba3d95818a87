// Band input terms

module band_input_terms #(
  parameter int WIDTH = 41
) (
  input  logic                      clk,
  input  logic [3:0][4:0][2:0]      sample_digit,
  input  logic [3:0][17:0]          new_coefficient,
  input  logic [3:0][17:0]          old_coefficient,
  input  logic                      restart_at6,
  output logic [3:0][WIDTH-1:0]     terms
);

  localparam int DIGITS = 5;
  localparam int SHIFT = 5;
  localparam int ROWS = 4 * DIGITS;
  localparam int TOP = SHIFT + 2 * DIGITS - 2;
  localparam int OLD_WORDS = 5;
  localparam int NEW_WORDS = 4;

  // Copy the digits beside the trees, so that the route from the input stage has a clock of its own
  logic [3:0][4:0][2:0] digit;

  always_ff @(posedge clk) begin
    digit <= sample_digit;
  end

  // Form the products of one block in both of its places, with the input as multiplier
  logic [ROWS:0][WIDTH-1:0]           old_operand;
  logic [OLD_WORDS+ROWS:0][WIDTH-1:0] new_operand;
  logic [3:0][WIDTH-1:0]              old_correction;
  logic [3:0][WIDTH-1:0]              new_correction;
  logic [3:0]                         top;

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
      .negative_top (top[s]),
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
      .negative_top (),
      .correction   (new_correction[s])
    );

    for (genvar p = 0; p < DIGITS; p++) begin : g_place
      assign old_operand[1+DIGITS*s+p] = old_rows[p];
      assign new_operand[1+OLD_WORDS+DIGITS*s+p] = new_rows[p];
    end
  end

  // Count the negative top digits, which are the same in both places
  logic [2:0] top_count;

  always_comb begin
    top_count = '0;
    for (int s = 0; s < 4; s++) begin
      top_count = top_count + 3'(top[s]);
    end
  end

  // Add the +1 of the negative top digits in the word of the constant corrections. The corrections
  // are multiples of 2^25, so the count fits their free bits 13 to 15 and saves the tree four words.
  assign old_operand[0] = (old_correction[0] + old_correction[1] + old_correction[2] + old_correction[3])
                        | (WIDTH'(top_count) << TOP);
  assign new_operand[0] = (new_correction[0] + new_correction[1] + new_correction[2] + new_correction[3])
                        | (WIDTH'(top_count) << TOP);

  // Reduce the older place to five words in four levels and keep it for the next block
  logic [OLD_WORDS-1:0][WIDTH-1:0] old_sum;
  logic [OLD_WORDS-1:0][WIDTH-1:0] old_terms;

  csa_tree #(
    .COUNT   (ROWS + 1),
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
    assign new_operand[1+w] = old_terms[w] & {WIDTH{~zero_old}};
  end

  // Keep four words, which saves a level of the tree; the band row adds the extra ones
  logic [NEW_WORDS-1:0][WIDTH-1:0] new_sum;

  csa_tree #(
    .COUNT   (ROWS + OLD_WORDS + 1),
    .WIDTH   (WIDTH),
    .OUTPUTS (NEW_WORDS)
  ) u_new_tree (
    .operand (new_operand),
    .result  (new_sum)
  );

  // Clear the terms of a restart block, whose inputs all come before it
  always_ff @(posedge clk) begin
    terms <= new_sum & {NEW_WORDS{{WIDTH{~restart_at6}}}};
  end

endmodule
