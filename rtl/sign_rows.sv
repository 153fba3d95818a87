// Signed decision term rows

module sign_rows #(
  parameter int COUNT = 4,
  parameter int COEF_WIDTH = 18,
  parameter int SHIFT = 14,
  parameter int WIDTH = 41,
  parameter int VALIDS = 1
) (
  input  logic [COUNT-1:0][COEF_WIDTH-1:0] coefficient,
  input  logic [COUNT-1:0]                 decision,
  input  logic [VALIDS-1:0]                valid,
  output logic [COUNT:0][WIDTH-1:0]        row,
  output logic [WIDTH-1:0]                 correction
);

  localparam int COUNT_WIDTH = $clog2(COUNT + 1);

  // Give each term its own valid bit, or share one
  logic [COUNT-1:0] term_valid;

  for (genvar t = 0; t < COUNT; t++) begin : g_valid
    assign term_valid[t] = valid[(VALIDS == 1) ? 0 : t];
  end

  // Sum the sign weights that the inverted row tops leave out
  function automatic logic [WIDTH-1:0] sign_weights();
    logic [WIDTH-1:0] weights;
    weights = '0;
    for (int t = 0; t < COUNT; t++) begin
      weights = weights - (WIDTH'(1) << (COEF_WIDTH - 1 + SHIFT));
    end
    return weights;
  endfunction

  assign correction = sign_weights();

  // Add the coefficient for a decision of -1, subtract it for +1
  for (genvar t = 0; t < COUNT; t++) begin : g_term
    logic [COEF_WIDTH-1:0] term;

    assign term = {COEF_WIDTH{term_valid[t]}} & (coefficient[t] ^ {COEF_WIDTH{decision[t]}});
    assign row[t] = WIDTH'({~term[COEF_WIDTH-1], term[COEF_WIDTH-2:0]}) << SHIFT;
  end

  // Count the +1 of each negated term
  logic [COUNT_WIDTH-1:0] ones;

  always_comb begin
    ones = '0;
    for (int t = 0; t < COUNT; t++) begin
      ones = ones + COUNT_WIDTH'(term_valid[t] & decision[t]);
    end
  end

  assign row[COUNT] = WIDTH'(ones) << SHIFT;

endmodule
