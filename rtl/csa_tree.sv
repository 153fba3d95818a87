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

  logic [WIDTH-1:0] node [LEVELS+1][COUNT];

  // Load the operands
  for (genvar i = 0; i < COUNT; i++) begin : g_load
    assign node[0][i] = operand[i];
  end

  // Reduce each level by rows of 3:2 adders
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int WORDS = words_at(l);
    localparam int GROUPS = WORDS / 3;
    localparam int REST = WORDS % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_row
      carry_save_adder #(.WIDTH(WIDTH)) u_row (
        .a     (node[l][3*g]),
        .b     (node[l][3*g+1]),
        .c     (node[l][3*g+2]),
        .sum   (node[l+1][2*g]),
        .carry (node[l+1][2*g+1])
      );
    end

    // Pass the last words down, so that late operands skip a level
    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign node[l+1][2*GROUPS+r] = node[l][3*GROUPS+r];
    end

    for (genvar u = 2 * GROUPS + REST; u < COUNT; u++) begin : g_idle
      assign node[l+1][u] = '0;
    end
  end

  // Drive the result words
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_result
    if (o < words_at(LEVELS)) begin : g_word
      assign result[o] = node[LEVELS][o];
    end else begin : g_zero
      assign result[o] = '0;
    end
  end

endmodule
