// Band live coefficient sets

module band_live_set (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         load_old,
  input  logic                         load_new,
  input  logic                         load_first,
  input  logic                         load_second,

  input  logic [3:0][3:0][17:0]        standby_m,
  input  logic [3:0][3:0][17:0]        standby_pm,
  input  logic [7:0][3:0][17:0]        standby_eu,
  input  logic [7:0][3:0][17:0]        standby_ev,
  input  logic [23:1][17:0]            standby_hb,

  output logic [3:0][3:0][17:0]        old_coefficient,
  output logic [3:0][3:0][17:0]        new_coefficient,
  output logic [3:0][3:0][8:0][2:0]    state_digit,
  output logic [3:0][3:0][8:0][2:0]    output_digit,
  output logic [3:0][2:0]              state_top,
  output logic [3:0][2:0]              output_top,
  output logic [3:0][3:0][17:0]        state_early,
  output logic [3:0][3:0][17:0]        state_late,
  output logic [3:0][3:0][17:0]        output_early,
  output logic [3:0][3:0][17:0]        output_late
);

  // Gate each group's clock so that it loads only on its swap edge
  logic old_clk;
  logic new_clk;
  logic first_clk;
  logic second_clk;

  clock_gate u_old_gate (
    .clk         (clk),
    .enable      (load_old),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  clock_gate u_new_gate (
    .clk         (clk),
    .enable      (load_new),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Keep the input vectors: sample s of a block takes EU[3-s] newer and EU[7-s] older
  for (genvar i = 0; i < 4; i++) begin : g_word
    for (genvar s = 0; s < 4; s++) begin : g_sample
      always_ff @(posedge old_clk) begin
        old_coefficient[i][s] <= standby_eu[7-s][i];
      end

      always_ff @(posedge new_clk) begin
        new_coefficient[i][s] <= standby_eu[3-s][i];
      end
    end
  end

  // Recode the state matrix and the projection rows
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar m = 0; m < 4; m++) begin : g_column
      logic [8:0][2:0] projection_code;

      booth_recoder #(.WIDTH(18)) u_projection_code (
        .value (standby_pm[i][m]),
        .digit (projection_code)
      );

      always_ff @(posedge first_clk) begin
        output_digit[i][m] <= projection_code;
      end

      if (m < 2 || i >= 2) begin : g_nonzero
        logic [8:0][2:0] matrix_code;

        booth_recoder #(.WIDTH(18)) u_matrix_code (
          .value (standby_m[i][m]),
          .digit (matrix_code)
        );

        always_ff @(posedge first_clk) begin
          state_digit[i][m] <= matrix_code;
        end
      end else begin : g_zero
        assign state_digit[i][m] = '0;
      end
    end
  end

  // Count the negative coefficients of each row, whose top digits leave a +1 out of their rows
  for (genvar i = 0; i < 4; i++) begin : g_top
    logic [2:0] state_count;
    logic [2:0] output_count;

    always_comb begin
      state_count = '0;
      output_count = '0;
      for (int m = 0; m < 4; m++) begin
        if (m < 2 || i >= 2) begin
          state_count = state_count + 3'(standby_m[i][m][17]);
        end
        output_count = output_count + 3'(standby_pm[i][m][17]);
      end
    end

    always_ff @(posedge first_clk) begin
      state_top[i] <= state_count;
      output_top[i] <= output_count;
    end
  end

  // Keep the decision vectors: bit d of a block stands t = 3 - d samples back in it
  logic [23:17][17:0] response_first;
  logic [19:13][17:0] response_second;

  always_ff @(posedge first_clk) begin
    for (int l = 17; l <= 23; l++) begin
      response_first[l] <= standby_hb[l];
    end
  end

  always_ff @(posedge second_clk) begin
    for (int l = 13; l <= 19; l++) begin
      response_second[l] <= standby_hb[l];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_decision_word
    for (genvar d = 0; d < 4; d++) begin : g_decision_bit
      always_ff @(posedge first_clk) begin
        state_early[i][d] <= standby_ev[7-d][i];
      end

      always_ff @(posedge second_clk) begin
        state_late[i][d] <= standby_ev[3-d][i];
      end

      assign output_early[i][d] = response_first[i+20-d];
      assign output_late[i][d] = response_second[i+16-d];
    end
  end

endmodule
