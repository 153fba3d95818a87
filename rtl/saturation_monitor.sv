// Saturation monitor

module saturation_monitor #(
  parameter int NUM_BANDS = 4,
  parameter int Y_WIDTH = 28
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         loop_start,
  input  logic [NUM_BANDS-1:0]         band_clamp,
  input  logic [NUM_BANDS-1:0]         band_enable,
  input  logic                         state_valid,
  input  logic                         y_valid,
  input  logic [3:0][Y_WIDTH-1:0]      y_value,
  input  logic [23:0]                  ylimit,
  output logic                         restart,
  output logic                         ev_saturation,
  output logic [15:0]                  cnt_saturation
);

  // Collect the clamps of a block's states and carry them to its Y
  logic [3:0] clamp_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_delay <= '0;
    end else begin
      clamp_delay <= {clamp_delay[2:0], state_valid & (|(band_clamp & band_enable))};
    end
  end

  // Keep YLIMIT and its negative in registers beside the compares. The setting is quasi-static;
  // the copies take its route from the AXI slave and the negation out of the compare's clock.
  logic signed [Y_WIDTH-1:0] limit;
  logic signed [Y_WIDTH-1:0] limit_negative;

  always_ff @(posedge clk) begin
    limit <= Y_WIDTH'(ylimit);
    limit_negative <= -Y_WIDTH'(ylimit);
  end

  // Compare Y of every sample with the limit
  logic [3:0] over;

  for (genvar j = 0; j < 4; j++) begin : g_limit
    logic signed [Y_WIDTH-1:0] value;

    assign value = y_value[j];
    assign over[j] = (value > limit) || (value < limit_negative);
  end

  // Restart at most once in eight blocks, and count every event
  logic       event_now;
  logic [2:0] hold;
  logic       pulse_last;

  assign event_now = y_valid & ((|over) | clamp_delay[3]);

  always_ff @(posedge clk) begin
    if (rst || loop_start) begin
      hold <= '0;
      restart <= 1'b0;
      pulse_last <= 1'b0;
      ev_saturation <= 1'b0;
    end else begin
      restart <= event_now && hold == '0;
      pulse_last <= restart;
      ev_saturation <= restart | pulse_last;
      if (event_now && hold == '0) begin
        hold <= 3'd7;
      end else if (y_valid && hold != '0) begin
        hold <= hold - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || loop_start) begin
      cnt_saturation <= '0;
    end else if (event_now && cnt_saturation != '1) begin
      cnt_saturation <= cnt_saturation + 16'd1;
    end
  end

endmodule
