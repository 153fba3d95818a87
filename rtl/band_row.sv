// Band state or output word update

module band_row #(
  parameter int PRODUCTS = 4,
  parameter int INPUT_TERMS = 1,
  parameter int WIDTH = 41
) (
  input  logic                                clk,

  input  logic [3:0][19:0]                    state,
  input  logic [PRODUCTS-1:0][8:0][2:0]       product_digit,
  input  logic [2:0]                          product_top,

  input  logic [3:0][WIDTH-1:0]               input_terms,

  input  logic [3:0]                          decision,
  input  logic [3:0][17:0]                    early_coefficient,
  input  logic [3:0]                          early_valid,
  input  logic [3:0][17:0]                    late_coefficient,
  input  logic [3:0]                          late_valid,

  input  logic                                clear,
  input  logic                                restore,
  input  logic [19:0]                         restore_value,

  output logic [19:0]                         value,
  output logic [19:0]                         value_copy,
  output logic                                clamp
);

  localparam int INPUT_ROWS = INPUT_TERMS * 4;
  localparam int PRODUCT_ROWS = PRODUCTS * 9;
  localparam int EARLY_COUNT = 1 + INPUT_ROWS;
  localparam int EARLY_WORDS = (EARLY_COUNT > 4) ? 4 : EARLY_COUNT;
  localparam int SIDE_COUNT = EARLY_WORDS + 5;
  localparam int PRODUCT_WORDS = 11;
  localparam int PARTIAL_WORDS = 4;
  localparam int SECOND_COUNT = PARTIAL_WORDS + 5;

  // Form the state products with the coefficients of this word
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] product_operand;
  logic [EARLY_COUNT-1:0][WIDTH-1:0]  early_operand;
  logic [SIDE_COUNT-1:0][WIDTH-1:0]   side_operand;
  logic [PRODUCTS-1:0][WIDTH-1:0]    product_correction;

  for (genvar m = 0; m < PRODUCTS; m++) begin : g_product
    logic [8:0][WIDTH-1:0] rows;

    booth_rows #(
      .DATA_WIDTH (20),
      .DIGITS     (9),
      .SHIFT      (0),
      .WIDTH      (WIDTH)
    ) u_rows (
      .data         (state[m]),
      .digit        (product_digit[m]),
      .row          (rows),
      .negative_top (),
      .correction   (product_correction[m])
    );

    for (genvar p = 0; p < 9; p++) begin : g_place
      assign product_operand[9*m+p] = rows[p];
    end
  end

  // Take the input terms
  for (genvar w = 0; w < INPUT_ROWS; w++) begin : g_input
    assign early_operand[1+w] = input_terms[w];
  end

  // Add the terms of the older decision block
  logic [4:0][WIDTH-1:0] early_rows;
  logic [WIDTH-1:0]      early_correction;

  sign_rows #(
    .COUNT      (4),
    .COEF_WIDTH (18),
    .SHIFT      (14),
    .WIDTH      (WIDTH),
    .VALIDS     (4)
  ) u_early (
    .coefficient (early_coefficient),
    .decision    (decision),
    .valid       (early_valid),
    .row         (early_rows),
    .correction  (early_correction)
  );

  for (genvar t = 0; t < 5; t++) begin : g_early
    assign side_operand[EARLY_WORDS+t] = early_rows[t];
  end

  // Fold the constant corrections of both stages and the rounding half into one word
  logic [WIDTH-1:0] first_correction;
  logic [WIDTH-1:0] late_correction;

  always_comb begin
    first_correction = early_correction + late_correction + (WIDTH'(1) << 13);
    for (int m = 0; m < PRODUCTS; m++) begin
      first_correction = first_correction + product_correction[m];
    end
  end

  // Add the +1 of the negative top digits, which have no row above them. The corrections are
  // multiples of 2^20 besides the rounding half, so the tops take the free bits 16 to 18 of that word.
  assign early_operand[0] = first_correction | (WIDTH'(product_top) << 16);

  // Reduce the correction and the input terms by one level while the decision rows form, so that
  // the side tree keeps its four levels
  logic [EARLY_WORDS-1:0][WIDTH-1:0] early_sum;

  csa_tree #(
    .COUNT   (EARLY_COUNT),
    .WIDTH   (WIDTH),
    .OUTPUTS (EARLY_WORDS)
  ) u_early_tree (
    .operand (early_operand),
    .result  (early_sum)
  );

  for (genvar w = 0; w < EARLY_WORDS; w++) begin : g_early_word
    assign side_operand[w] = early_sum[w];
  end

  // Reduce the terms that do not wait for the state while the products form
  logic [1:0][WIDTH-1:0] side_sum;

  csa_tree #(
    .COUNT   (SIDE_COUNT),
    .WIDTH   (WIDTH),
    .OUTPUTS (2)
  ) u_side_tree (
    .operand (side_operand),
    .result  (side_sum)
  );

  // Reduce the products a few levels, then join the other terms
  logic [PRODUCT_WORDS-1:0][WIDTH-1:0]   product_sum;
  logic [PRODUCT_WORDS+1:0][WIDTH-1:0]   join_operand;
  logic [PARTIAL_WORDS-1:0][WIDTH-1:0]   first_sum;
  logic [PARTIAL_WORDS-1:0][WIDTH-1:0]   partial;

  csa_tree #(
    .COUNT   (PRODUCT_ROWS),
    .WIDTH   (WIDTH),
    .OUTPUTS (PRODUCT_WORDS)
  ) u_product_tree (
    .operand (product_operand),
    .result  (product_sum)
  );

  assign join_operand = {side_sum, product_sum};

  csa_tree #(
    .COUNT   (PRODUCT_WORDS + 2),
    .WIDTH   (WIDTH),
    .OUTPUTS (PARTIAL_WORDS)
  ) u_first_tree (
    .operand (join_operand),
    .result  (first_sum)
  );

  // Keep four words in carry-save form, so that the stages take about equal time
  always_ff @(posedge clk) begin
    partial <= first_sum;
  end

  // Add the terms of the newest decision block
  logic [SECOND_COUNT-1:0][WIDTH-1:0] second_operand;
  logic [4:0][WIDTH-1:0]              late_rows;

  sign_rows #(
    .COUNT      (4),
    .COEF_WIDTH (18),
    .SHIFT      (14),
    .WIDTH      (WIDTH),
    .VALIDS     (4)
  ) u_late (
    .coefficient (late_coefficient),
    .decision    (decision),
    .valid       (late_valid),
    .row         (late_rows),
    .correction  (late_correction)
  );

  for (genvar w = 0; w < PARTIAL_WORDS; w++) begin : g_partial
    assign second_operand[w] = partial[w];
  end

  for (genvar t = 0; t < 5; t++) begin : g_late
    assign second_operand[PARTIAL_WORDS+t] = late_rows[t];
  end

  logic [1:0][WIDTH-1:0] second_sum;

  csa_tree #(
    .COUNT   (SECOND_COUNT),
    .WIDTH   (WIDTH),
    .OUTPUTS (2)
  ) u_second_tree (
    .operand (second_operand),
    .result  (second_sum)
  );

  // Round, saturate and register the word
  logic [WIDTH-1:0]    total;
  logic [WIDTH-15:0]   rounded;
  logic                over;
  logic [19:0]         limited;

  assign total = second_sum[0] + second_sum[1];
  assign rounded = total[WIDTH-1:14];
  assign over = (rounded[WIDTH-15:19] != {(WIDTH - 33){rounded[19]}});
  assign limited = over ? {rounded[WIDTH-15], {19{~rounded[WIDTH-15]}}} : rounded[19:0];

  logic [19:0] next_value;

  assign next_value = restore ? restore_value : (limited & {20{~clear}});

  // Copy the word for the output rows, which halves the load on each state bit
  always_ff @(posedge clk) begin
    value <= next_value;
    value_copy <= next_value;
    clamp <= over & ~restore;
  end

endmodule
