// Decision band sum and base of one sample

module decision_base #(
  parameter int SAMPLE = 0,
  parameter int NUM_BANDS = 4,
  parameter int Y_WIDTH = 28
) (
  input  logic                                    clk,
  input  logic [Y_WIDTH-1:0]                      input_value,
  input  logic [NUM_BANDS-1:0][19:0]              response,
  input  logic [3:0]                              decision,
  input  logic [3:0][20:0]                        third_coefficient,
  input  logic                                    third_valid,
  input  logic [3:0][22:0]                        second_coefficient,
  input  logic [3:0]                              second_valid,
  input  logic [22:0]                             second_static,
  input  logic                                    static_valid,
  input  logic [23:0]                             offset,
  input  logic                                    offset_valid,
  input  logic [(1<<SAMPLE)-1:0][23:0]            threshold,
  input  logic                                    force_enable,
  input  logic                                    force_value,
  output logic [(1<<SAMPLE)-1:0][Y_WIDTH-1:0]     base
);

  localparam int PATTERNS = 1 << SAMPLE;
  localparam int SUM_COUNT = 1 + NUM_BANDS + 5 + 3;
  localparam int BASE_COUNT = 2 + 4;

  // Sum the sign weights that the inverted tops of the rows of block k-2 leave out
  localparam logic [Y_WIDTH-1:0] SECOND_CORRECTION = -(Y_WIDTH'(4) << 22);

  // Add the input terms, the band outputs, the terms of block k-3, the constant part of block k-1
  // and the fixed part of block k-2
  logic [SUM_COUNT-1:0][Y_WIDTH-1:0] sum_operand;
  logic [4:0][Y_WIDTH-1:0]           third_rows;
  logic [Y_WIDTH-1:0]                third_correction;

  assign sum_operand[0] = input_value;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_band
    assign sum_operand[1+b] = Y_WIDTH'({~response[b][19], response[b][18:0]});
  end

  sign_rows #(
    .COUNT      (4),
    .COEF_WIDTH (21),
    .SHIFT      (0),
    .WIDTH      (Y_WIDTH)
  ) u_third (
    .coefficient (third_coefficient),
    .decision    (decision),
    .valid       (third_valid),
    .row         (third_rows),
    .correction  (third_correction)
  );

  for (genvar t = 0; t < 5; t++) begin : g_third
    assign sum_operand[1+NUM_BANDS+t] = third_rows[t];
  end

  assign sum_operand[SUM_COUNT-3] = Y_WIDTH'($signed(second_static)) & {Y_WIDTH{static_valid}};
  assign sum_operand[SUM_COUNT-2] = Y_WIDTH'($signed(offset)) & {Y_WIDTH{offset_valid}};
  assign sum_operand[SUM_COUNT-1] = third_correction + SECOND_CORRECTION - Y_WIDTH'(NUM_BANDS * (1 << 19));

  logic [1:0][Y_WIDTH-1:0] band_sum;
  logic [1:0][Y_WIDTH-1:0] partial;

  csa_tree #(
    .COUNT   (SUM_COUNT),
    .WIDTH   (Y_WIDTH),
    .OUTPUTS (2)
  ) u_sum_tree (
    .operand (sum_operand),
    .result  (band_sum)
  );

  always_ff @(posedge clk) begin
    partial <= band_sum;
  end

  // Add -2 HS of each +1 decision of block k-2
  logic [BASE_COUNT-1:0][Y_WIDTH-1:0] base_operand;

  assign base_operand[0] = partial[0];
  assign base_operand[1] = partial[1];

  for (genvar t = 0; t < 4; t++) begin : g_second
    logic [22:0] term;

    assign term = second_coefficient[t] & {23{second_valid[t] & decision[t]}};
    assign base_operand[2+t] = Y_WIDTH'({~term[22], term[21:0]});
  end

  logic [1:0][Y_WIDTH-1:0] common;

  csa_tree #(
    .COUNT   (BASE_COUNT),
    .WIDTH   (Y_WIDTH),
    .OUTPUTS (2)
  ) u_base_tree (
    .operand (base_operand),
    .result  (common)
  );

  // Add the threshold of each pattern of the earlier samples
  for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
    logic [Y_WIDTH-1:0] sum;
    logic [Y_WIDTH-1:0] carry;
    logic [Y_WIDTH-1:0] total;

    carry_save_adder #(.WIDTH(Y_WIDTH)) u_threshold (
      .a     (common[0]),
      .b     (common[1]),
      .c     (Y_WIDTH'($signed(threshold[p]))),
      .sum   (sum),
      .carry (carry)
    );

    assign total = sum + carry;

    // Force the sign of every pattern while history is replayed
    always_ff @(posedge clk) begin
      if (force_enable) begin
        base[p] <= force_value ? (Y_WIDTH'(1) << (Y_WIDTH - 2)) : -(Y_WIDTH'(1) << (Y_WIDTH - 2));
      end else begin
        base[p] <= total;
      end
    end
  end

endmodule
