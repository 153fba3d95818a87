// Carry-save adder tree

module csa_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]   operand,
  output logic [OUTPUTS-1:0][WIDTH-1:0] result
);

  // Count the words left after each level of 3:2 rows
  function automatic int words_at(input int level);
    int words;
    words = COUNT;
    for (int l = 0; l < level; l++) begin
      if (words > OUTPUTS) begin
        words = 2 * (words / 3) + words % 3;
      end
    end
    return words;
  endfunction

  function automatic int level_count();
    int words;
    int levels;
    words = COUNT;
    levels = 0;
    while (words > OUTPUTS) begin
      words = 2 * (words / 3) + words % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Give each level its own words, so that no signal feeds itself in simulation
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int WORDS = words_at(l);

    logic [WIDTH-1:0] word [WORDS];

    if (l == 0) begin : g_load
      for (genvar i = 0; i < COUNT; i++) begin : g_operand
        assign word[i] = operand[i];
      end
    end else begin : g_reduce
      localparam int ABOVE = words_at(l - 1);
      localparam int GROUPS = ABOVE / 3;
      localparam int REST = ABOVE % 3;

      // Reduce three words to two in each group. The adders are written here, not as a module,
      // so that synthesis never keeps a row apart from the constants of its operands.
      for (genvar g = 0; g < GROUPS; g++) begin : g_row
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[l-1].word[3*g];
        assign b = g_level[l-1].word[3*g+1];
        assign c = g_level[l-1].word[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign word[2*g] = a ^ b ^ c;
        assign word[2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end

      // Pass the last words down, so that late operands skip a level
      for (genvar r = 0; r < REST; r++) begin : g_pass
        assign word[2*GROUPS+r] = g_level[l-1].word[3*GROUPS+r];
      end
    end
  end

  // Drive the result words
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_result
    if (o < words_at(LEVELS)) begin : g_word
      assign result[o] = g_level[LEVELS].word[o];
    end else begin : g_zero
      assign result[o] = '0;
    end
  end

endmodule
