// Decision unit

module decision_unit #(
  parameter int NUM_BANDS = 4,
  parameter int Y_WIDTH = 28
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              active,
  input  logic                              y_active,
  input  logic                              restart_at6,
  input  logic                              swap_wave,
  input  logic                              swap_full,
  input  logic [15:1][20:0]                 standby_hs,
  input  logic [13:0][23:0]                 standby_threshold,
  input  logic [3:0][23:0]                  standby_offset,
  input  logic [7:1][23:0]                  standby_negative,
  input  logic [7:2][23:0]                  standby_pair,
  input  logic [NUM_BANDS-1:0]              band_enable,
  input  logic [3:0][9:0]                   sample,
  input  logic [3:0][3:0][4:0][2:0]         sample_digit,
  input  logic [NUM_BANDS-1:0][3:0][19:0]   response,
  input  logic                              force_enable,
  input  logic [3:0]                        force_value,
  output logic [NUM_BANDS-1:0][7:0][3:0]    band_decision,
  output logic [3:0]                        decision,
  output logic [4:0][3:0]                   history,
  output logic [3:0][Y_WIDTH-1:0]           y_value
);

  // Load each live group on its own edge of the swap
  logic [6:1] wave;

  always_ff @(posedge clk) begin
    if (rst) begin
      wave <= '0;
    end else begin
      wave <= {wave[5:1], swap_wave};
    end
  end

  logic oldest_clk;
  logic older_clk;
  logic current_clk;
  logic third_clk;
  logic base_clk;
  logic select_clk;

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (swap_wave | swap_full),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (wave[1] | swap_full),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (wave[2] | swap_full),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (wave[4] | swap_full),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (wave[5] | swap_full),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (wave[6] | swap_full),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Hold HS for the input products, which take the input as multiplier
  logic [11:5][20:0]      oldest_hs;
  logic [7:1][20:0]       older_hs;
  logic [3:1][20:0]       current_hs;
  logic [15:9][20:0]      third_hs;
  logic [11:5][22:0]      second_double;
  logic [3:0][22:0]       second_static;
  logic [13:0][23:0]      threshold;
  logic [3:0][23:0]       offset;
  logic [7:1][23:0]       negative;
  logic [7:2][23:0]       pair;

  always_ff @(posedge oldest_clk) begin
    oldest_hs <= standby_hs[11:5];
  end

  always_ff @(posedge older_clk) begin
    older_hs <= standby_hs[7:1];
  end

  always_ff @(posedge current_clk) begin
    current_hs <= standby_hs[3:1];
  end

  // Split the terms of block k-2 into a fixed part and a part for each +1 decision:
  // -HS v = HS - 2 HS for v = +1. The base stage then adds no inverted rows and no count of ones.
  logic [11:5][22:0] standby_double;
  logic [3:0][22:0]  standby_static;

  for (genvar l = 5; l <= 11; l++) begin : g_double
    assign standby_double[l] = 23'd0 - (23'($signed(standby_hs[l])) << 1);
  end

  for (genvar j = 0; j < 4; j++) begin : g_static
    assign standby_static[j] = 23'($signed(standby_hs[8+j])) + 23'($signed(standby_hs[7+j]))
                             + 23'($signed(standby_hs[6+j])) + 23'($signed(standby_hs[5+j]));
  end

  // Load the offset and the fixed part with the terms of the sum stage, which adds them
  always_ff @(posedge third_clk) begin
    third_hs <= standby_hs[15:9];
    offset <= standby_offset;
    second_static <= standby_static;
  end

  always_ff @(posedge base_clk) begin
    second_double <= standby_double;
    threshold <= standby_threshold;
  end

  always_ff @(posedge select_clk) begin
    negative <= standby_negative;
    pair <= standby_pair;
  end

  // Track a restart at block k_r: mark[i] is set at edge k_r - 5 + i
  // Copy second_invalid for each sample and term, so that each copy masks only the 23 bits
  // of its term. One register for all 16 terms started the longest path of the base stage.
  logic [3:0]      mark;
  logic            third_invalid;
  logic [3:0][3:0] second_invalid;
  logic            static_invalid;
  logic            offset_invalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark <= '0;
      third_invalid <= 1'b0;
      second_invalid <= '0;
      static_invalid <= 1'b0;
      offset_invalid <= 1'b0;
    end else begin
      mark <= {mark[2:0], restart_at6};
      third_invalid <= |mark[3:1];
      second_invalid <= {16{mark[3] | mark[2]}};
      static_invalid <= mark[2] | mark[1];
      offset_invalid <= mark[1];
    end
  end

  // Run the datapath only while blocks pass through it
  logic datapath_clk;
  logic y_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_y_gate (
    .clk         (clk),
    .enable      (y_active),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  // Decision registers, copied so that each group of readers has its own
  logic [3:0][3:0] decision_terms;
  logic [3:0] decision_select;
  logic [3:0] decision_main;
  logic [4:1][3:0] previous;

  // Form the base of every sample and pattern
  logic [3:0][Y_WIDTH-1:0]       input_value;
  logic [0:0][Y_WIDTH-1:0]       base_0;
  logic [1:0][Y_WIDTH-1:0]       base_1;
  logic [3:0][Y_WIDTH-1:0]       base_2;
  logic [7:0][Y_WIDTH-1:0]       base_3;
  logic [NUM_BANDS-1:0][3:0][19:0] enabled_response;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_mask
    assign enabled_response[b] = response[b] & {80{band_enable[b]}};
  end

  for (genvar j = 0; j < 4; j++) begin : g_sample
    logic [3:0][20:0]          oldest_coefficient;
    logic [3:0][20:0]          older_coefficient;
    logic [2:0][20:0]          current_coefficient;
    logic [3:0][20:0]          third_coefficient;
    logic [3:0][22:0]          second_coefficient;
    logic [NUM_BANDS-1:0][19:0] sample_response;
    logic [(1<<j)-1:0][23:0]   sample_threshold;
    logic [(1<<j)-1:0][Y_WIDTH-1:0] sample_base;

    // Pick HS[l] for the lag l from each earlier sample i
    for (genvar i = 0; i < 4; i++) begin : g_lag
      assign oldest_coefficient[i] = oldest_hs[8+j-i];
      assign older_coefficient[i] = older_hs[4+j-i];
      assign third_coefficient[i] = third_hs[12+j-i];
      assign second_coefficient[i] = second_double[8+j-i];
    end

    for (genvar l = 0; l < 3; l++) begin : g_current
      assign current_coefficient[l] = current_hs[l+1];
    end

    for (genvar b = 0; b < NUM_BANDS; b++) begin : g_band
      assign sample_response[b] = enabled_response[b][j];
    end

    if (j == 0) begin : g_first
      assign sample_threshold = '0;
    end else begin : g_later
      assign sample_threshold = threshold[(1<<j)-2+:(1<<j)];
    end

    decision_input_term #(
      .SAMPLE  (j),
      .Y_WIDTH (Y_WIDTH)
    ) u_input (
      .clk           (datapath_clk),
      .sample              (sample),
      .sample_digit        (sample_digit[j]),
      .oldest_coefficient  (oldest_coefficient),
      .older_coefficient   (older_coefficient),
      .current_coefficient (current_coefficient),
      .restart_at6   (restart_at6),
      .value         (input_value[j])
    );

    decision_base #(
      .SAMPLE    (j),
      .NUM_BANDS (NUM_BANDS),
      .Y_WIDTH   (Y_WIDTH)
    ) u_base (
      .clk                (datapath_clk),
      .input_value        (input_value[j]),
      .response           (sample_response),
      .decision           (decision_terms[j]),
      .third_coefficient  (third_coefficient),
      .third_valid        (~third_invalid),
      .second_coefficient (second_coefficient),
      .second_valid       (~second_invalid[j]),
      .second_static      (second_static[j]),
      .static_valid       (~static_invalid),
      .offset             (offset[j]),
      .offset_valid       (~offset_invalid),
      .threshold          (sample_threshold),
      .force_enable       (force_enable),
      .force_value        (force_value[j]),
      .base               (sample_base)
    );

    if (j == 0) begin : g_base_0
      assign base_0 = sample_base;
    end else if (j == 1) begin : g_base_1
      assign base_1 = sample_base;
    end else if (j == 2) begin : g_base_2
      assign base_2 = sample_base;
    end else begin : g_base_3
      assign base_3 = sample_base;
    end
  end

  // Select the terms of block k-1 in pairs of decisions
  logic [1:0] first_pair;
  logic [1:0] second_pair;
  logic [3:0][23:0] term_a;
  logic [3:0][23:0] term_b;

  assign first_pair = decision_select[1:0];
  assign second_pair = decision_select[3:2];

  for (genvar j = 0; j < 4; j++) begin : g_terms
    always_comb begin
      case (first_pair)
        2'b01: term_a[j] = negative[4+j];
        2'b10: term_a[j] = negative[3+j];
        2'b11: term_a[j] = pair[4+j];
        default: term_a[j] = '0;
      endcase
      case (second_pair)
        2'b01: term_b[j] = negative[2+j];
        2'b10: term_b[j] = negative[1+j];
        2'b11: term_b[j] = pair[2+j];
        default: term_b[j] = '0;
      endcase
    end
  end

  // Take the sign of every pattern of every sample
  logic [0:0] sign_0;
  logic [1:0] sign_1;
  logic [3:0] sign_2;
  logic [7:0] sign_3;

  function automatic logic positive(input logic [Y_WIDTH-1:0] base_value,
                                    input logic [23:0] a,
                                    input logic [23:0] b);
    logic [Y_WIDTH-1:0] sum;
    logic [Y_WIDTH-1:0] carry;
    logic [Y_WIDTH-1:0] total;
    logic [Y_WIDTH-1:0] wide_a;
    logic [Y_WIDTH-1:0] wide_b;
    wide_a = Y_WIDTH'($signed(a));
    wide_b = Y_WIDTH'($signed(b));
    sum = base_value ^ wide_a ^ wide_b;
    carry = ((base_value & wide_a) | (base_value & wide_b) | (wide_a & wide_b)) << 1;
    total = sum + carry;
    return ~total[Y_WIDTH-1];
  endfunction

  assign sign_0[0] = positive(base_0[0], term_a[0], term_b[0]);

  for (genvar p = 0; p < 2; p++) begin : g_sign_1
    assign sign_1[p] = positive(base_1[p], term_a[1], term_b[1]);
  end

  for (genvar p = 0; p < 4; p++) begin : g_sign_2
    assign sign_2[p] = positive(base_2[p], term_a[2], term_b[2]);
  end

  for (genvar p = 0; p < 8; p++) begin : g_sign_3
    assign sign_3[p] = positive(base_3[p], term_a[3], term_b[3]);
  end

  // Select with the earlier decisions of the block in three levels
  logic       choice_0;
  logic       choice_1;
  logic       choice_2;
  logic       choice_3;
  logic [3:0] choice;

  assign choice_0 = sign_0[0];
  assign choice_1 = sign_1[choice_0];
  assign choice_2 = sign_2[{choice_1, choice_0}];
  assign choice_3 = sign_3[{choice_2, choice_1, choice_0}];
  assign choice = {choice_3, choice_2, choice_1, choice_0};

  // Register the decisions, their copies, the history and what Y needs
  logic [0:0][Y_WIDTH-1:0] held_0;
  logic [1:0][Y_WIDTH-1:0] held_1;
  logic [3:0][Y_WIDTH-1:0] held_2;
  logic [7:0][Y_WIDTH-1:0] held_3;
  logic [3:0][23:0]        held_a;
  logic [3:0][23:0]        held_b;

  always_ff @(posedge datapath_clk) begin
    for (int j = 0; j < 4; j++) begin
      decision_terms[j] <= choice;
    end
    decision_select <= choice & {4{~mark[3]}};
    decision_main <= choice;
    decision <= choice;
    for (int b = 0; b < NUM_BANDS; b++) begin
      for (int r = 0; r < 8; r++) begin
        band_decision[b][r] <= choice;
      end
    end
    previous <= {previous[3:1], decision_main};
    held_0 <= base_0;
    held_1 <= base_1;
    held_2 <= base_2;
    held_3 <= base_3;
    held_a <= term_a;
    held_b <= term_b;
  end

  assign history = {decision_main, previous[1], previous[2], previous[3], previous[4]};

  // Form Y of the decided block for the saturation monitor, off the decision path
  logic [3:0][Y_WIDTH-1:0] held_base;

  assign held_base[0] = held_0[0];
  assign held_base[1] = held_1[decision_main[0]];
  assign held_base[2] = held_2[decision_main[1:0]];
  assign held_base[3] = held_3[decision_main[2:0]];

  always_ff @(posedge y_clk) begin
    for (int j = 0; j < 4; j++) begin
      y_value[j] <= held_base[j] + Y_WIDTH'($signed(held_a[j])) + Y_WIDTH'($signed(held_b[j]));
    end
  end

endmodule
