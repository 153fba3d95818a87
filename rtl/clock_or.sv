// Clock OR cell

module clock_or (
  input  logic clk_0,
  input  logic clk_1,
  output logic clk_out
);

  OR2x2_ASAP7_75t_L u_cell (
    .A (clk_0),
    .B (clk_1),
    .Y (clk_out)
  );

endmodule
