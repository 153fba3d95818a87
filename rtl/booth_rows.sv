// Booth partial product rows

module booth_rows #(
  parameter int DATA_WIDTH = 20,
  parameter int DIGITS = 9,
  parameter int SHIFT = 0,
  parameter int WIDTH = 41
) (
  input  logic [DATA_WIDTH-1:0]        data,
  input  logic [DIGITS-1:0][2:0]       digit,
  output logic [DIGITS-1:0][WIDTH-1:0] row,
  output logic                         negative_top,
  output logic [WIDTH-1:0]             correction
);

  // Sum the sign weights that the inverted row tops leave out
  function automatic logic [WIDTH-1:0] sign_weights();
    logic [WIDTH-1:0] weights;
    weights = '0;
    for (int p = 0; p < DIGITS; p++) begin
      weights = weights - (WIDTH'(1) << (DATA_WIDTH + SHIFT + 2 * p));
    end
    return weights;
  endfunction

  assign correction = sign_weights();

  for (genvar p = 0; p < DIGITS; p++) begin : g_row
    logic [DATA_WIDTH:0] magnitude;
    logic [DATA_WIDTH:0] signed_row;
    logic [WIDTH-1:0]    placed;

    // Select zero, one or two times the data word
    assign magnitude = ({(DATA_WIDTH + 1){digit[p][1]}} & {data[DATA_WIDTH-1], data})
                     | ({(DATA_WIDTH + 1){digit[p][2]}} & {data, 1'b0});

    // Invert for a negative digit, the +1 goes into the next row
    assign signed_row = magnitude ^ {(DATA_WIDTH + 1){digit[p][0]}};
    assign placed = WIDTH'({~signed_row[DATA_WIDTH], signed_row[DATA_WIDTH-1:0]}) << (SHIFT + 2 * p);

    if (p == 0) begin : g_first
      assign row[p] = placed;
    end else begin : g_next
      assign row[p] = placed | (WIDTH'(digit[p-1][0]) << (SHIFT + 2 * p - 2));
    end
  end

  assign negative_top = digit[DIGITS-1][0];

endmodule
