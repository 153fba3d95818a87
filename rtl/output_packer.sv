// Serializer output register

module output_packer (
  input  logic       clk,
  input  logic       rst,
  input  logic       valid,
  input  logic [3:0] decision,
  output logic       ser_valid,
  output logic [3:0] ser_data
);

  // Register each block's decisions for the serializer port
  always_ff @(posedge clk) begin
    if (rst) begin
      ser_valid <= 1'b0;
      ser_data <= '0;
    end else begin
      ser_valid <= valid;
      ser_data <= decision;
    end
  end

endmodule
