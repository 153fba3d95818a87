// Derived set expander

module band_expander #(
  parameter int WORD_WIDTH = 68
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [63:0]             base,
  input  logic [15:0]             r2,
  output logic                    busy,
  output logic [3:0][3:0][17:0]   standby_m,
  output logic [3:0][3:0][17:0]   standby_pm,
  output logic [7:0][3:0][17:0]   standby_eu,
  output logic [7:0][3:0][17:0]   standby_ev,
  output logic [23:1][17:0]       standby_hb
);

  localparam int ACC_WIDTH = WORD_WIDTH + 2;
  localparam int PRODUCT_WIDTH = ACC_WIDTH + 20;
  localparam int ENTRIES = 115;

  localparam int KIND_M = 1;
  localparam int KIND_PM = 2;
  localparam int KIND_EU = 3;
  localparam int KIND_EV = 4;
  localparam int KIND_HB = 5;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_TAPS = 2'd1;
  localparam logic [1:0] PHASE_BETA = 2'd2;
  localparam logic [1:0] PHASE_RUNS = 2'd3;

  // Give the last state of a run: unit runs 0 to 3, the input run 4, the tail 5
  function automatic int last_state(input int run);
    if (run < 4) begin
      return 11;
    end else if (run == 4) begin
      return 22;
    end
    return 0;
  endfunction

  // Name the derived entry that a slot of a state emits (kind * 64 + index, 0 for none)
  function automatic int slot_entry(input int run, input int state, input int slot);
    int previous_run;
    int previous_state;
    int word;
    if (slot == 0) begin
      if (run == 0 && state == 0) begin
        return 0;
      end
      previous_run = (state == 0) ? run - 1 : run;
      previous_state = (state == 0) ? last_state(run - 1) : state - 1;
      if (previous_run < 4) begin
        return (previous_state >= 8) ? KIND_PM * 64 + 4 * (previous_state - 8) + previous_run : 0;
      end
      return KIND_HB * 64 + previous_state + 1;
    end
    word = slot - 1;
    if (run < 4) begin
      if (state == 8 && (run < 2 || word >= 2)) begin
        return KIND_M * 64 + 4 * word + run;
      end
    end else if (run == 4) begin
      if (state <= 7) begin
        return KIND_EU * 64 + 4 * state + word;
      end
      if (state >= 12 && state <= 19) begin
        return KIND_EV * 64 + 4 * (state - 12) + word;
      end
    end
    return 0;
  endfunction

  // Find the place of an entry in the standby chain after the last shift. The order of the
  // entries follows from slot_entry: the columns of M and PM, then the input run.
  function automatic int chain_place(input int entry);
    int kind;
    int index;
    int order;
    kind = entry / 64;
    index = entry % 64;
    if (kind == KIND_M) begin
      order = (index % 4 < 2) ? 8 * (index % 4) + index / 4 : 16 + 6 * (index % 4 - 2) + index / 4 - 2;
    end else if (kind == KIND_PM) begin
      order = (index % 4 < 2) ? 8 * (index % 4) + 4 + index / 4 : 16 + 6 * (index % 4 - 2) + 2 + index / 4;
    end else if (kind == KIND_EU) begin
      order = 28 + 5 * (index / 4) + index % 4;
    end else if (kind == KIND_EV) begin
      order = 72 + 5 * (index / 4) + index % 4;
    end else if (index <= 7) begin
      order = 27 + 5 * index;
    end else if (index <= 11) begin
      order = 59 + index;
    end else if (index <= 19) begin
      order = 11 + 5 * index;
    end else begin
      order = 91 + index;
    end
    return ENTRIES - 1 - order;
  endfunction

  // Pick one radix-4 Booth digit of a 20-bit coefficient
  function automatic logic [2:0] booth_digit(input logic [19:0] coefficient, input logic [3:0] index);
    logic [32:0] extended;
    logic [2:0]  bits;
    extended = {{12{coefficient[19]}}, coefficient, 1'b0};
    bits = extended[2*index+:3];
    return {(bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]), bits[1] ^ bits[0], bits[2]};
  endfunction

  // Sequence registers
  logic [1:0]  phase;
  logic [2:0]  run;
  logic [4:0]  state;
  logic [3:0]  step;
  logic        emit_valid;
  logic        emit_fine;

  // Base coefficients and taps
  logic [15:0] c1;
  logic [15:0] c2;
  logic [15:0] g1;
  logic [15:0] g2;
  logic [15:0] radius;
  logic [17:0] alpha1;
  logic [17:0] alpha2;
  logic [19:0] beta1;
  logic [19:0] beta2;

  // Recursion state words and the output of the last state
  logic [WORD_WIDTH-1:0] word_a;
  logic [WORD_WIDTH-1:0] word_a1;
  logic [WORD_WIDTH-1:0] word_b;
  logic [WORD_WIDTH-1:0] word_b1;
  logic [WORD_WIDTH-1:0] output_y;

  logic combine;
  logic last;

  assign combine = (phase != PHASE_IDLE) && (step == 4'd11);
  assign last = (state == 5'(last_state(int'(run))));

  // Form 2 - g in Q2.14, which lies between 0 and 4
  logic [16:0] complement1;
  logic [16:0] complement2;

  assign complement1 = 17'h08000 - {base[47], base[47:32]};
  assign complement2 = 17'h08000 - {base[63], base[63:48]};

  // Choose the coefficient and start value of each multiplier. The data words are the state
  // registers, which hold the tap operands during the tap phases.
  logic [7:0][19:0]              mac_coefficient;
  logic [7:0][WORD_WIDTH-1:0]    mac_data;
  logic [ACC_WIDTH-1:0]          mac_initial;
  logic [7:0][PRODUCT_WIDTH-1:0] mac_product;

  always_comb begin
    mac_coefficient = '0;
    mac_initial = ACC_WIDTH'(1) << 13;
    case (phase)
      PHASE_TAPS: begin
        mac_coefficient[0] = 20'($signed(c1));
        mac_coefficient[1] = 20'($signed(c2));
        mac_coefficient[2] = 20'($signed(g1));
        mac_coefficient[3] = 20'($signed(g2));
      end
      PHASE_BETA: begin
        mac_coefficient[0] = 20'($signed(radius));
        mac_coefficient[1] = 20'($signed(radius));
        mac_initial = ACC_WIDTH'(1) << 27;
      end
      default: begin
        mac_coefficient[0] = 20'($signed(c1));
        mac_coefficient[1] = 20'($signed(radius));
        mac_coefficient[2] = 20'($signed(c2));
        mac_coefficient[3] = 20'($signed(radius));
        mac_coefficient[4] = 20'($signed(alpha1));
        mac_coefficient[5] = beta1;
        mac_coefficient[6] = 20'($signed(alpha2));
        mac_coefficient[7] = beta2;
      end
    endcase
  end

  assign mac_data[0] = word_a;
  assign mac_data[1] = word_a1;
  assign mac_data[2] = word_b;
  assign mac_data[3] = word_b1;
  assign mac_data[4] = word_a;
  assign mac_data[5] = word_a1;
  assign mac_data[6] = word_b;
  assign mac_data[7] = word_b1;

  // Register the multiplier controls a clock ahead, so that the adders start from flops
  logic mac_step;
  logic mac_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_step <= 1'b0;
      mac_first <= 1'b0;
    end else begin
      mac_step <= (phase != PHASE_IDLE) && (step <= 4'd9) && !start;
      mac_first <= (phase != PHASE_IDLE) && (step == 4'd0) && !start;
    end
  end

  // Register the next digit, so that the adders start from a flop
  for (genvar k = 0; k < 8; k++) begin : g_mac
    logic [2:0] digit;

    always_ff @(posedge clk) begin
      digit <= booth_digit(mac_coefficient[k], step);
    end

    expander_mac #(
      .DATA_WIDTH (WORD_WIDTH),
      .DIGITS     (10)
    ) u_mac (
      .clk           (clk),
      .step          (mac_step),
      .first         (mac_first),
      .initial_value ((phase == PHASE_TAPS && k >= 2) ? '0 : mac_initial),
      .digit         (digit),
      .data          (mac_data[k]),
      .product       (mac_product[k])
    );
  end

  // Round each product to 24 fraction bits
  logic [7:0][WORD_WIDTH-1:0] rounded;

  for (genvar k = 0; k < 8; k++) begin : g_round
    assign rounded[k] = mac_product[k][14+:WORD_WIDTH];
  end

  // Step the resonators and form the output
  logic [WORD_WIDTH-1:0] next_a;
  logic [WORD_WIDTH-1:0] next_b;
  logic [WORD_WIDTH-1:0] next_y;

  // Form the pair sums in the last clock of a state and finish them in the first of the next
  logic [WORD_WIDTH-1:0] sum_a;
  logic [WORD_WIDTH-1:0] sum_b;
  logic [WORD_WIDTH-1:0] sum_shared;
  logic [WORD_WIDTH-1:0] sum_y;
  logic                  update;

  always_ff @(posedge clk) begin
    if (combine && phase == PHASE_RUNS) begin
      sum_a <= rounded[0] - rounded[1];
      sum_b <= rounded[2] - rounded[3];
      sum_shared <= rounded[4] + rounded[5];
      sum_y <= rounded[6] + rounded[7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      update <= 1'b0;
    end else begin
      update <= combine && phase == PHASE_RUNS;
    end
  end

  assign next_a = sum_a;
  assign next_b = sum_b + sum_shared;
  assign next_y = sum_shared + sum_y;

  // Load the start state of a run
  function automatic logic [3:0][WORD_WIDTH-1:0] run_start(input logic [2:0] start_run);
    logic [3:0][WORD_WIDTH-1:0] words;
    words = '0;
    if (start_run < 3'd4) begin
      words[start_run[1:0]] = WORD_WIDTH'(1) << 24;
    end else begin
      words[0] = WORD_WIDTH'(1) << 24;
      words[2] = WORD_WIDTH'(1) << 24;
    end
    return words;
  endfunction

  logic [3:0][WORD_WIDTH-1:0] first_words;
  logic                       new_run;

  assign first_words = run_start(run);

  // Sequence the taps, the runs and the tail
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      run <= '0;
      state <= '0;
      step <= '0;
    end else if (start) begin
      phase <= PHASE_TAPS;
      run <= '0;
      state <= '0;
      step <= '0;
    end else if (phase != PHASE_IDLE) begin
      if (step != 4'd11) begin
        step <= step + 4'd1;
      end else begin
        step <= '0;
        if (phase == PHASE_TAPS) begin
          phase <= PHASE_BETA;
        end else if (phase == PHASE_BETA) begin
          phase <= PHASE_RUNS;
        end else if (run == 3'd5) begin
          phase <= PHASE_IDLE;
        end else if (last) begin
          run <= run + 3'd1;
          state <= '0;
          new_run <= 1'b1;
        end else begin
          new_run <= 1'b0;
          state <= state + 5'd1;
        end
      end
    end
  end

  // Hold the base coefficients and the taps
  always_ff @(posedge clk) begin
    if (start) begin
      c1 <= base[15:0];
      c2 <= base[31:16];
      g1 <= base[47:32];
      g2 <= base[63:48];
      radius <= r2;
    end
    if (combine && phase == PHASE_TAPS) begin
      alpha1 <= rounded[0][17:0];
      alpha2 <= rounded[1][17:0];
    end
    if (combine && phase == PHASE_BETA) begin
      beta1 <= 20'd0 - mac_product[0][47:28];
      beta2 <= 20'd0 - mac_product[1][47:28];
    end
  end

  // Advance the state words after each state of a run
  logic [3:0][WORD_WIDTH-1:0] unit_start;

  assign unit_start = run_start(3'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      word_a <= WORD_WIDTH'($signed(base[47:32]));
      word_a1 <= WORD_WIDTH'($signed(base[63:48]));
      word_b <= WORD_WIDTH'(complement1);
      word_b1 <= WORD_WIDTH'(complement2);
    end else if (combine && phase == PHASE_TAPS) begin
      word_a <= WORD_WIDTH'($signed(mac_product[2][32:0]));
      word_a1 <= WORD_WIDTH'($signed(mac_product[3][32:0]));
    end else if (combine && phase == PHASE_BETA) begin
      word_a <= unit_start[0];
      word_a1 <= unit_start[1];
      word_b <= unit_start[2];
      word_b1 <= unit_start[3];
    end else if (update) begin
      output_y <= next_y;
      if (new_run) begin
        word_a <= first_words[0];
        word_a1 <= first_words[1];
        word_b <= first_words[2];
        word_b1 <= first_words[3];
      end else begin
        word_a <= next_a;
        word_a1 <= word_a;
        word_b <= next_b;
        word_b1 <= word_b;
      end
    end
  end

  // Emit the entries of a state in its first five clocks
  logic                  slot_used;
  logic                  slot_fine;
  logic [WORD_WIDTH-1:0] slot_value;
  logic [WORD_WIDTH-1:0] emit_value;

  always_comb begin
    slot_used = 1'b0;
    slot_fine = 1'b0;
    slot_value = output_y;
    if (phase == PHASE_RUNS && step != 4'd0 && step < 4'd6) begin
      slot_used = (slot_entry(int'(run), int'(state), int'(step) - 1) != 0);
      slot_fine = (step == 4'd1);
      case (step)
        4'd2: slot_value = word_a;
        4'd3: slot_value = word_a1;
        4'd4: slot_value = word_b;
        4'd5: slot_value = word_b1;
        default: slot_value = output_y;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= slot_used;
    end
    emit_fine <= slot_fine;
    emit_value <= slot_value;
  end

  // Round to 17 fraction bits for outputs and 14 for states, then saturate
  logic [WORD_WIDTH-1:0] half;
  logic [WORD_WIDTH-1:0] sum;
  logic [WORD_WIDTH-8:0] scaled;
  logic [17:0]           stored;

  assign half = emit_fine ? (WORD_WIDTH'(1) << 6) : (WORD_WIDTH'(1) << 9);
  assign sum = emit_value + half;
  assign scaled = emit_fine ? sum[WORD_WIDTH-1:7] : {{3{sum[WORD_WIDTH-1]}}, sum[WORD_WIDTH-1:10]};

  always_comb begin
    if (scaled[WORD_WIDTH-8:17] == {(WORD_WIDTH - 24){scaled[17]}}) begin
      stored = scaled[17:0];
    end else begin
      stored = {scaled[WORD_WIDTH-8], {17{~scaled[WORD_WIDTH-8]}}};
    end
  end

  // Shift each stored entry into the standby chain
  logic                     chain_clk;
  logic [ENTRIES-1:0][17:0] chain;

  clock_gate u_standby_gate (
    .clk         (clk),
    .enable      (emit_valid),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain <= {chain[ENTRIES-2:0], stored};
  end

  assign busy = (phase != PHASE_IDLE) || emit_valid || start;

  // Name the chain places of the derived set
  for (genvar i = 0; i < 4; i++) begin : g_rows
    for (genvar m = 0; m < 4; m++) begin : g_columns
      if (m < 2 || i >= 2) begin : g_nonzero
        assign standby_m[i][m] = chain[chain_place(KIND_M * 64 + 4 * i + m)];
      end else begin : g_zero
        assign standby_m[i][m] = '0;
      end
      assign standby_pm[i][m] = chain[chain_place(KIND_PM * 64 + 4 * i + m)];
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_vectors
    for (genvar i = 0; i < 4; i++) begin : g_words
      assign standby_eu[t][i] = chain[chain_place(KIND_EU * 64 + 4 * t + i)];
      assign standby_ev[t][i] = chain[chain_place(KIND_EV * 64 + 4 * t + i)];
    end
  end

  for (genvar l = 1; l <= 23; l++) begin : g_response
    assign standby_hb[l] = chain[chain_place(KIND_HB * 64 + l)];
  end

endmodule
