// Decision input terms of one sample

module decision_input_term #(
  parameter int SAMPLE = 0,
  parameter int TERM_WIDTH = 36,
  parameter int Y_WIDTH = 28
) (
  input  logic                          clk,
  input  logic [3:0][9:0]               sample,
  input  logic [3:0][4:0][2:0]          sample_digit,
  input  logic [3:0][20:0]              oldest_coefficient,
  input  logic [3:0][20:0]              older_coefficient,
  input  logic [2:0][20:0]              current_coefficient,
  input  logic                          restart_at6,
  output logic [Y_WIDTH-1:0]            value
);

  localparam int DIGITS = 5;
  localparam int TOP = 2 * DIGITS - 2;
  localparam int CURRENT = SAMPLE;
  localparam int OLDEST_WORDS = 3;
  localparam int OLDER_WORDS = 3;
  localparam int CURRENT_COUNT = ((CURRENT > 0) ? CURRENT * DIGITS + 1 : 0) + OLDER_WORDS + 2;
  localparam int CURRENT_WORDS = (CURRENT_COUNT > 19) ? 3 : 2;

  // Copy the digits and the sample beside the trees, so that the route from the input stage has a
  // clock of its own
  logic [3:0][4:0][2:0] digit;
  logic [9:0]           own_sample;

  always_ff @(posedge clk) begin
    digit <= sample_digit;
    own_sample <= sample[SAMPLE];
  end

  // Multiply the block two back: HS[8+j-i] u[i]
  logic [4*DIGITS+4:0][TERM_WIDTH-1:0] oldest_operand;
  logic [3:0][TERM_WIDTH-1:0]  oldest_correction;
  logic [3:0]                  oldest_top;

  for (genvar i = 0; i < 4; i++) begin : g_oldest
    logic [DIGITS-1:0][TERM_WIDTH-1:0] rows;

    booth_rows #(
      .DATA_WIDTH (21),
      .DIGITS     (DIGITS),
      .SHIFT      (0),
      .WIDTH      (TERM_WIDTH)
    ) u_rows (
      .data         (oldest_coefficient[i]),
      .digit        (digit[i]),
      .row          (rows),
      .negative_top (oldest_top[i]),
      .correction   (oldest_correction[i])
    );

    for (genvar p = 0; p < DIGITS; p++) begin : g_place
      assign oldest_operand[DIGITS*i+p] = rows[p];
    end
  end

  // Add the +1 of each negative top digit as a word of its own, which saves a counter
  for (genvar i = 0; i < 4; i++) begin : g_oldest_top
    assign oldest_operand[4*DIGITS+i] = TERM_WIDTH'(oldest_top[i]) << TOP;
  end

  assign oldest_operand[4*DIGITS+4] = oldest_correction[0] + oldest_correction[1] + oldest_correction[2] + oldest_correction[3];

  // Keep three words, so that the next tree stays as deep as this one
  logic [OLDEST_WORDS-1:0][TERM_WIDTH-1:0] oldest_sum;
  logic [OLDEST_WORDS-1:0][TERM_WIDTH-1:0] oldest_terms;

  csa_tree #(
    .COUNT   (4 * DIGITS + 5),
    .WIDTH   (TERM_WIDTH),
    .OUTPUTS (OLDEST_WORDS)
  ) u_oldest_tree (
    .operand (oldest_operand),
    .result  (oldest_sum)
  );

  always_ff @(posedge clk) begin
    oldest_terms <= oldest_sum;
  end

  // Drop the block two back when block k-1 restarts. The mark is copied here to keep its fan-out low.
  logic zero_oldest;

  always_ff @(posedge clk) begin
    zero_oldest <= restart_at6;
  end

  // Multiply the block one back: HS[4+j-i] u[i], and add the older terms
  logic [4*DIGITS+OLDEST_WORDS+4:0][TERM_WIDTH-1:0] older_operand;
  logic [3:0][TERM_WIDTH-1:0]  older_correction;
  logic [3:0]                  older_top;

  for (genvar i = 0; i < 4; i++) begin : g_older
    logic [DIGITS-1:0][TERM_WIDTH-1:0] rows;

    booth_rows #(
      .DATA_WIDTH (21),
      .DIGITS     (DIGITS),
      .SHIFT      (0),
      .WIDTH      (TERM_WIDTH)
    ) u_rows (
      .data         (older_coefficient[i]),
      .digit        (digit[i]),
      .row          (rows),
      .negative_top (older_top[i]),
      .correction   (older_correction[i])
    );

    for (genvar p = 0; p < DIGITS; p++) begin : g_place
      assign older_operand[DIGITS*i+p] = rows[p];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_older_top
    assign older_operand[4*DIGITS+i] = TERM_WIDTH'(older_top[i]) << TOP;
  end

  assign older_operand[4*DIGITS+4] = older_correction[0] + older_correction[1] + older_correction[2] + older_correction[3];

  for (genvar w = 0; w < OLDEST_WORDS; w++) begin : g_oldest_word
    assign older_operand[4*DIGITS+5+w] = oldest_terms[w] & {TERM_WIDTH{~zero_oldest}};
  end

  logic [OLDER_WORDS-1:0][TERM_WIDTH-1:0] older_sum;
  logic [OLDER_WORDS-1:0][TERM_WIDTH-1:0] older_terms;

  csa_tree #(
    .COUNT   (4 * DIGITS + OLDEST_WORDS + 5),
    .WIDTH   (TERM_WIDTH),
    .OUTPUTS (OLDER_WORDS)
  ) u_older_tree (
    .operand (older_operand),
    .result  (older_sum)
  );

  // Clear the terms of a restart block, whose inputs all come before it
  always_ff @(posedge clk) begin
    older_terms <= older_sum & {OLDER_WORDS{{TERM_WIDTH{~restart_at6}}}};
  end

  // Multiply the earlier samples of the block itself: HS[j-i] u[i]
  logic [CURRENT_COUNT-1:0][TERM_WIDTH-1:0] current_operand;
  logic [TERM_WIDTH-1:0]                    current_correction;

  if (CURRENT > 0) begin : g_current
    logic [CURRENT-1:0][TERM_WIDTH-1:0] correction;
    logic [CURRENT-1:0]                 top;
    logic [1:0]                         top_count;

    for (genvar i = 0; i < CURRENT; i++) begin : g_product
      logic [DIGITS-1:0][TERM_WIDTH-1:0] rows;

      booth_rows #(
        .DATA_WIDTH (21),
        .DIGITS     (DIGITS),
        .SHIFT      (0),
        .WIDTH      (TERM_WIDTH)
      ) u_rows (
        .data         (current_coefficient[CURRENT-1-i]),
        .digit        (digit[i]),
        .row          (rows),
        .negative_top (top[i]),
        .correction   (correction[i])
      );

      for (genvar p = 0; p < DIGITS; p++) begin : g_place
        assign current_operand[DIGITS*i+p] = rows[p];
      end
    end

    always_comb begin
      current_correction = '0;
      top_count = '0;
      for (int i = 0; i < CURRENT; i++) begin
        current_correction = current_correction + correction[i];
        top_count = top_count + 2'(top[i]);
      end
    end

    assign current_operand[CURRENT*DIGITS] = TERM_WIDTH'(top_count) << TOP;
  end else begin : g_none
    assign current_correction = '0;
  end

  // Add the sample itself at 256 u, and half an LSB for the rounding by 2^9
  for (genvar w = 0; w < OLDER_WORDS; w++) begin : g_older_word
    assign current_operand[CURRENT_COUNT-2-OLDER_WORDS+w] = older_terms[w];
  end

  assign current_operand[CURRENT_COUNT-2] = TERM_WIDTH'({~own_sample[9], own_sample[8:0]}) << 17;
  assign current_operand[CURRENT_COUNT-1] = current_correction - (TERM_WIDTH'(1) << 26) + (TERM_WIDTH'(1) << 8);

  // Keep three words from a tree of more than 19, which saves its seventh level
  logic [CURRENT_WORDS-1:0][TERM_WIDTH-1:0] current_sum;
  logic [CURRENT_WORDS-1:0][TERM_WIDTH-1:0] current_terms;

  csa_tree #(
    .COUNT   (CURRENT_COUNT),
    .WIDTH   (TERM_WIDTH),
    .OUTPUTS (CURRENT_WORDS)
  ) u_current_tree (
    .operand (current_operand),
    .result  (current_sum)
  );

  always_ff @(posedge clk) begin
    current_terms <= current_sum;
  end

  // Add up and drop the nine extra fraction bits
  logic [TERM_WIDTH-1:0] total;

  always_comb begin
    total = '0;
    for (int w = 0; w < CURRENT_WORDS; w++) begin
      total = total + current_terms[w];
    end
  end

  always_ff @(posedge clk) begin
    value <= Y_WIDTH'($signed(total[TERM_WIDTH-1:9]));
  end

endmodule
