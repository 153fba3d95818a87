// Radix-4 Booth recoder

module booth_recoder #(
  parameter int WIDTH = 18,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]          value,
  output logic [DIGITS-1:0][2:0]    digit
);

  // Extend the value by its sign and a zero below bit 0
  logic [2*DIGITS:0] extended;

  assign extended = {{(2 * DIGITS + 1 - WIDTH - 1){value[WIDTH-1]}}, value, 1'b0};

  // Encode each digit as {two, one, negative}
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] bits;

    assign bits = extended[2*i+2:2*i];
    assign digit[i][0] = bits[2];
    assign digit[i][1] = bits[1] ^ bits[0];
    assign digit[i][2] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  end

endmodule
