// Band input terms

module band_input_terms #(
  parameter int WIDTH = 41
) (
  input  logic                      clk,
  input  logic [3:0][9:0]           sample,
  input  logic [3:0][8:0][2:0]      new_digit,
  input  logic [3:0][8:0][2:0]      old_digit,
  input  logic                      restart_at6,
  output logic [1:0][WIDTH-1:0]     terms
);

  // Form the products of one block in both of its places
  logic [37:0][WIDTH-1:0] old_operand;
  logic [39:0][WIDTH-1:0] new_operand;
  logic [3:0][WIDTH-1:0]  old_correction;
  logic [3:0][WIDTH-1:0]  new_correction;
  logic [3:0]             old_top;
  logic [3:0]             new_top;

  for (genvar s = 0; s < 4; s++) begin : g_sample
    logic [8:0][WIDTH-1:0] old_rows;
    logic [8:0][WIDTH-1:0] new_rows;

    booth_rows #(
      .DATA_WIDTH (10),
      .DIGITS     (9),
      .SHIFT      (5),
      .WIDTH      (WIDTH)
    ) u_old (
      .data         (sample[s]),
      .digit        (old_digit[s]),
      .row          (old_rows),
      .negative_top (old_top[s]),
      .correction   (old_correction[s])
    );

    booth_rows #(
      .DATA_WIDTH (10),
      .DIGITS     (9),
      .SHIFT      (5),
      .WIDTH      (WIDTH)
    ) u_new (
      .data         (sample[s]),
      .digit        (new_digit[s]),
      .row          (new_rows),
      .negative_top (new_top[s]),
      .correction   (new_correction[s])
    );

    for (genvar p = 0; p < 9; p++) begin : g_place
      assign old_operand[9*s+p] = old_rows[p];
      assign new_operand[9*s+p] = new_rows[p];
    end
  end

  // Count the +1 of the top digits
  logic [2:0] old_count;
  logic [2:0] new_count;

  always_comb begin
    old_count = '0;
    new_count = '0;
    for (int s = 0; s < 4; s++) begin
      old_count = old_count + 3'(old_top[s]);
      new_count = new_count + 3'(new_top[s]);
    end
  end

  assign old_operand[36] = WIDTH'(old_count) << 21;
  assign old_operand[37] = old_correction[0] + old_correction[1] + old_correction[2] + old_correction[3];
  assign new_operand[36] = WIDTH'(new_count) << 21;
  assign new_operand[37] = new_correction[0] + new_correction[1] + new_correction[2] + new_correction[3];

  // Reduce the older place and keep it for the next block
  logic [1:0][WIDTH-1:0] old_sum;
  logic [1:0][WIDTH-1:0] old_terms;

  csa_tree #(
    .COUNT   (38),
    .WIDTH   (WIDTH),
    .OUTPUTS (2)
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
  assign new_operand[38] = old_terms[0] & {WIDTH{~zero_old}};
  assign new_operand[39] = old_terms[1] & {WIDTH{~zero_old}};

  logic [1:0][WIDTH-1:0] new_sum;

  csa_tree #(
    .COUNT   (40),
    .WIDTH   (WIDTH),
    .OUTPUTS (2)
  ) u_new_tree (
    .operand (new_operand),
    .result  (new_sum)
  );

  // Clear the terms of a restart block, whose inputs all come before it
  always_ff @(posedge clk) begin
    terms <= new_sum & {2{{WIDTH{~restart_at6}}}};
  end

endmodule
