// Expander digit-serial multiplier

module expander_mac #(
  parameter int DATA_WIDTH = 68,
  parameter int DIGITS = 10,
  parameter int ACC_WIDTH = DATA_WIDTH + 2
) (
  input  logic                              clk,
  input  logic                              step,
  input  logic                              first,
  input  logic [ACC_WIDTH-1:0]              initial_value,
  input  logic [2:0]                        digit,
  input  logic [DATA_WIDTH-1:0]             data,
  output logic [ACC_WIDTH+2*DIGITS-1:0]     product
);

  logic [ACC_WIDTH-1:0]   high;
  logic [2*DIGITS-1:0]    low;
  logic [ACC_WIDTH-1:0]   base;
  logic [ACC_WIDTH-1:0]   magnitude;
  logic [ACC_WIDTH-1:0]   addend;
  logic [ACC_WIDTH-1:0]   sum;

  // Start from the initial value on the first digit
  assign base = first ? initial_value : high;

  // Select zero, one or two times the data word
  assign magnitude = ({ACC_WIDTH{digit[1]}} & ACC_WIDTH'($signed(data)))
                   | ({ACC_WIDTH{digit[2]}} & (ACC_WIDTH'($signed(data)) << 1));
  assign addend = magnitude ^ {ACC_WIDTH{digit[0]}};
  assign sum = base + addend + ACC_WIDTH'(digit[0]);

  // Shift two finished bits out per digit
  always_ff @(posedge clk) begin
    if (step) begin
      high <= {{2{sum[ACC_WIDTH-1]}}, sum[ACC_WIDTH-1:2]};
      low <= {sum[1:0], low[2*DIGITS-1:2]};
    end
  end

  assign product = {high, low};

endmodule
