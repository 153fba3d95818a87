// Observation bus pipeline

module obs_pipeline (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage1_valid;
  logic [511:0] stage1_data;

  // Register the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid    <= stage1_valid;
    end
  end

  // Register the data words
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    out_data    <= stage1_data;
  end

endmodule
