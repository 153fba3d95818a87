// Decision input terms of one sample

module decision_input_term #(
  parameter int SAMPLE = 0,
  parameter int TERM_WIDTH = 36,
  parameter int Y_WIDTH = 28
) (
  input  logic                          clk,
  input  logic [3:0][9:0]               sample,
  input  logic [3:0][10:0][2:0]         oldest_digit,
  input  logic [3:0][10:0][2:0]         older_digit,
  input  logic [2:0][10:0][2:0]         current_digit,
  input  logic                          restart_at6,
  output logic [Y_WIDTH-1:0]            value
);

  localparam int CURRENT = SAMPLE;
  localparam int CURRENT_COUNT = ((CURRENT > 0) ? CURRENT * 11 + 1 : 0) + 4;

  // Multiply the block two back: HS[8+j-i] u[i]
  logic [45:0][TERM_WIDTH-1:0] oldest_operand;
  logic [3:0][TERM_WIDTH-1:0]  oldest_correction;
  logic [3:0]                  oldest_top;

  for (genvar i = 0; i < 4; i++) begin : g_oldest
    logic [10:0][TERM_WIDTH-1:0] rows;

    booth_rows #(
      .DATA_WIDTH (10),
      .DIGITS     (11),
      .SHIFT      (0),
      .WIDTH      (TERM_WIDTH)
    ) u_rows (
      .data         (sample[i]),
      .digit        (oldest_digit[i]),
      .row          (rows),
      .negative_top (oldest_top[i]),
      .correction   (oldest_correction[i])
    );

    for (genvar p = 0; p < 11; p++) begin : g_place
      assign oldest_operand[11*i+p] = rows[p];
    end
  end

  logic [2:0] oldest_count;

  assign oldest_count = 3'(oldest_top[0]) + 3'(oldest_top[1]) + 3'(oldest_top[2]) + 3'(oldest_top[3]);
  assign oldest_operand[44] = TERM_WIDTH'(oldest_count) << 20;
  assign oldest_operand[45] = oldest_correction[0] + oldest_correction[1] + oldest_correction[2] + oldest_correction[3];

  logic [1:0][TERM_WIDTH-1:0] oldest_sum;
  logic [1:0][TERM_WIDTH-1:0] oldest_terms;

  csa_tree #(
    .COUNT   (46),
    .WIDTH   (TERM_WIDTH),
    .OUTPUTS (2)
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
  logic [47:0][TERM_WIDTH-1:0] older_operand;
  logic [3:0][TERM_WIDTH-1:0]  older_correction;
  logic [3:0]                  older_top;

  for (genvar i = 0; i < 4; i++) begin : g_older
    logic [10:0][TERM_WIDTH-1:0] rows;

    booth_rows #(
      .DATA_WIDTH (10),
      .DIGITS     (11),
      .SHIFT      (0),
      .WIDTH      (TERM_WIDTH)
    ) u_rows (
      .data         (sample[i]),
      .digit        (older_digit[i]),
      .row          (rows),
      .negative_top (older_top[i]),
      .correction   (older_correction[i])
    );

    for (genvar p = 0; p < 11; p++) begin : g_place
      assign older_operand[11*i+p] = rows[p];
    end
  end

  logic [2:0] older_count;

  assign older_count = 3'(older_top[0]) + 3'(older_top[1]) + 3'(older_top[2]) + 3'(older_top[3]);
  assign older_operand[44] = TERM_WIDTH'(older_count) << 20;
  assign older_operand[45] = older_correction[0] + older_correction[1] + older_correction[2] + older_correction[3];
  assign older_operand[46] = oldest_terms[0] & {TERM_WIDTH{~zero_oldest}};
  assign older_operand[47] = oldest_terms[1] & {TERM_WIDTH{~zero_oldest}};

  logic [1:0][TERM_WIDTH-1:0] older_sum;
  logic [1:0][TERM_WIDTH-1:0] older_terms;

  csa_tree #(
    .COUNT   (48),
    .WIDTH   (TERM_WIDTH),
    .OUTPUTS (2)
  ) u_older_tree (
    .operand (older_operand),
    .result  (older_sum)
  );

  // Clear the terms of a restart block, whose inputs all come before it
  always_ff @(posedge clk) begin
    older_terms <= older_sum & {2{{TERM_WIDTH{~restart_at6}}}};
  end

  // Multiply the earlier samples of the block itself: HS[j-i] u[i]
  logic [CURRENT_COUNT-1:0][TERM_WIDTH-1:0] current_operand;
  logic [TERM_WIDTH-1:0]                    current_correction;
  logic [9:0]                               own_sample;

  if (CURRENT > 0) begin : g_current
    logic [CURRENT-1:0][TERM_WIDTH-1:0] correction;
    logic [CURRENT-1:0]                 top;
    logic [1:0]                         top_count;

    for (genvar i = 0; i < CURRENT; i++) begin : g_product
      logic [10:0][TERM_WIDTH-1:0] rows;

      booth_rows #(
        .DATA_WIDTH (10),
        .DIGITS     (11),
        .SHIFT      (0),
        .WIDTH      (TERM_WIDTH)
      ) u_rows (
        .data         (sample[i]),
        .digit        (current_digit[CURRENT-1-i]),
        .row          (rows),
        .negative_top (top[i]),
        .correction   (correction[i])
      );

      for (genvar p = 0; p < 11; p++) begin : g_place
        assign current_operand[11*i+p] = rows[p];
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

    assign current_operand[CURRENT*11] = TERM_WIDTH'(top_count) << 20;
  end else begin : g_none
    assign current_correction = '0;
  end

  // Add the sample itself at 256 u, and half an LSB for the rounding by 2^9
  assign own_sample = sample[SAMPLE];
  assign current_operand[CURRENT_COUNT-4] = older_terms[0];
  assign current_operand[CURRENT_COUNT-3] = older_terms[1];
  assign current_operand[CURRENT_COUNT-2] = TERM_WIDTH'({~own_sample[9], own_sample[8:0]}) << 17;
  assign current_operand[CURRENT_COUNT-1] = current_correction - (TERM_WIDTH'(1) << 26) + (TERM_WIDTH'(1) << 8);

  logic [1:0][TERM_WIDTH-1:0] current_sum;
  logic [1:0][TERM_WIDTH-1:0] current_terms;

  csa_tree #(
    .COUNT   (CURRENT_COUNT),
    .WIDTH   (TERM_WIDTH),
    .OUTPUTS (2)
  ) u_current_tree (
    .operand (current_operand),
    .result  (current_sum)
  );

  always_ff @(posedge clk) begin
    current_terms <= current_sum;
  end

  // Add up and drop the nine extra fraction bits
  logic [TERM_WIDTH-1:0] total;

  assign total = current_terms[0] + current_terms[1];

  always_ff @(posedge clk) begin
    value <= Y_WIDTH'($signed(total[TERM_WIDTH-1:9]));
  end

endmodule
