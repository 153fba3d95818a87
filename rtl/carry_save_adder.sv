// Carry-save adder row

module carry_save_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  // Add three words bit by bit
  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // Move the carries up one place
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
