// Resonator band

module dsm_band (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    tbl_req,
  input  logic                    tbl_write,
  input  logic                    tbl_bank,
  input  logic [7:0]              tbl_address,
  input  logic [63:0]             tbl_write_data,
  output logic                    tbl_ack,
  output logic [63:0]             tbl_read_data,

  input  logic                    fetch,
  input  logic                    fetch_bank,
  input  logic [7:0]              fetch_address,
  output logic                    fetch_done,
  input  logic                    target_load,
  input  logic                    expand_start,
  input  logic                    expand_step,
  input  logic [15:0]             expand_r2,
  output logic                    expand_busy,
  output logic                    at_target,
  output logic [15:1][17:0]       standby_response,

  input  logic                    active,
  input  logic                    restart_at6,
  input  logic                    swap_wave,
  input  logic                    swap_full,
  input  logic                    restore_first,
  input  logic                    restore_second,
  input  logic [3:0][19:0]        restore_previous,
  input  logic [3:0][19:0]        restore_last,
  input  logic [3:0][3:0][4:0][2:0] sample_digit,
  input  logic [7:0][3:0]         decision,

  output logic [3:0][19:0]        response,
  output logic                    clamp,
  output logic [3:0][19:0]        state_previous,
  output logic [3:0][19:0]        state_last
);

  // Serve the unit's own reads first, then the register port
  logic        axi_issue;
  logic        axi_pending;
  logic        fetch_pending;
  logic        access_bank;
  logic        read_bank;
  logic        access_write;
  logic [7:0]  access_address;
  logic [63:0] read_a;
  logic [63:0] read_b;
  logic [63:0] read_word;
  logic [63:0] fetched;

  // Issue no register access in a reset, in which the slave's request can stay up with clk_ctl stopped
  assign axi_issue = tbl_req & ~tbl_ack & ~axi_pending & ~fetch & ~rst;
  assign access_bank = fetch ? fetch_bank : tbl_bank;
  assign access_write = ~fetch & tbl_write;
  assign access_address = fetch ? fetch_address : tbl_address;

  sram_256x64 u_table_a (
    .clk        (clk),
    .enable     ((fetch | axi_issue) & ~access_bank),
    .write      (access_write),
    .address    (access_address),
    .write_data (tbl_write_data),
    .read_data  (read_a)
  );

  sram_256x64 u_table_b (
    .clk        (clk),
    .enable     ((fetch | axi_issue) & access_bank),
    .write      (access_write),
    .address    (access_address),
    .write_data (tbl_write_data),
    .read_data  (read_b)
  );

  assign read_word = read_bank ? read_b : read_a;

  // Register the word in the clock after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_pending <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_done <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      axi_pending <= axi_issue;
      fetch_pending <= fetch;
      fetch_done <= fetch_pending;
      if (axi_pending) begin
        tbl_ack <= 1'b1;
      end else if (!tbl_req) begin
        tbl_ack <= 1'b0;
      end
    end
    read_bank <= access_bank;
    if (axi_pending) begin
      tbl_read_data <= read_word;
    end
    if (fetch_pending) begin
      fetched <= read_word;
    end
  end

  // Hold the live, standby and target base coefficients
  logic [63:0] live_base;
  logic [63:0] standby_base;
  logic [63:0] target;
  logic [63:0] ramp_step;
  logic [63:0] expand_base;

  for (genvar f = 0; f < 4; f++) begin : g_field
    logic [16:0] difference;
    logic [15:0] move;

    // Move each coefficient toward the target by at most 4
    assign difference = 17'($signed(target[16*f+:16])) - 17'($signed(live_base[16*f+:16]));
    assign move = ($signed(difference) > 17'sd4) ? 16'd4
                : ($signed(difference) < -17'sd4) ? -16'd4
                : difference[15:0];
    assign ramp_step[16*f+:16] = live_base[16*f+:16] + move;
  end

  assign expand_base = expand_step ? ramp_step : fetched;

  always_ff @(posedge clk) begin
    if (target_load) begin
      target <= fetched;
    end
    if (expand_start) begin
      standby_base <= expand_base;
    end
    if (swap_wave | swap_full) begin
      live_base <= standby_base;
    end
    at_target <= (live_base == target);
  end

  // Expand the standby set
  logic [3:0][3:0][17:0] standby_m;
  logic [3:0][3:0][17:0] standby_pm;
  logic [7:0][3:0][17:0] standby_eu;
  logic [7:0][3:0][17:0] standby_ev;
  logic [23:1][17:0]     standby_hb;

  band_expander u_expander (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (expand_start),
    .base       (expand_base),
    .r2         (expand_r2),
    .busy       (expand_busy),
    .standby_m  (standby_m),
    .standby_pm (standby_pm),
    .standby_eu (standby_eu),
    .standby_ev (standby_ev),
    .standby_hb (standby_hb)
  );

  assign standby_response = standby_hb[15:1];

  // Load each live group on its own edge of the swap
  logic [3:1] wave;

  always_ff @(posedge clk) begin
    if (rst) begin
      wave <= '0;
    end else begin
      wave <= {wave[2:1], swap_wave};
    end
  end

  logic [3:0][3:0][17:0]     old_coefficient;
  logic [3:0][3:0][17:0]     new_coefficient;
  logic [3:0][3:0][8:0][2:0] state_digit;
  logic [3:0][3:0][8:0][2:0] output_digit;
  logic [3:0][2:0]           state_top;
  logic [3:0][2:0]           output_top;
  logic [3:0][3:0][17:0]     state_early;
  logic [3:0][3:0][17:0]     state_late;
  logic [3:0][3:0][17:0]     output_early;
  logic [3:0][3:0][17:0]     output_late;

  band_live_set u_live (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_old     (swap_wave | swap_full),
    .load_new     (wave[1] | swap_full),
    .load_first   (wave[2] | swap_full),
    .load_second  (wave[3] | swap_full),
    .standby_m    (standby_m),
    .standby_pm   (standby_pm),
    .standby_eu   (standby_eu),
    .standby_ev   (standby_ev),
    .standby_hb   (standby_hb),
    .old_coefficient (old_coefficient),
    .new_coefficient (new_coefficient),
    .state_digit  (state_digit),
    .output_digit (output_digit),
    .state_top    (state_top),
    .output_top   (output_top),
    .state_early  (state_early),
    .state_late   (state_late),
    .output_early (output_early),
    .output_late  (output_late)
  );

  // Track a restart at block k_r: mark[i] is set at edge k_r - 5 + i. Each row and term gets
  // its own copy of the two masks, so that a copy gates only the 18 bits of its term. One copy
  // for a whole row started the longest paths into the row registers.
  logic [3:0]      mark;
  logic [7:0][3:0] early_invalid;
  logic [7:0][3:0] late_invalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark <= '0;
      early_invalid <= '0;
      late_invalid <= '0;
    end else begin
      mark <= {mark[2:0], restart_at6};
      early_invalid <= {32{restart_at6 | (|mark[3:0])}};
      late_invalid <= {32{|mark[3:0]}};
    end
  end

  // Run the datapath only while blocks pass through it
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Update the four state words
  logic [3:0][19:0]     state_word;
  logic [3:0][19:0]     state_copy;
  logic [3:0][3:0][40:0] input_terms;
  logic [3:0]           state_clamp;
  logic [3:0]           output_clamp;

  for (genvar i = 0; i < 4; i++) begin : g_state
    localparam int PRODUCTS = (i < 2) ? 2 : 4;

    logic [PRODUCTS-1:0][8:0][2:0] digit;

    for (genvar m = 0; m < PRODUCTS; m++) begin : g_digit
      assign digit[m] = state_digit[i][m];
    end

    band_input_terms u_terms (
      .clk             (datapath_clk),
      .sample_digit    (sample_digit[i]),
      .new_coefficient (new_coefficient[i]),
      .old_coefficient (old_coefficient[i]),
      .restart_at6     (restart_at6),
      .terms           (input_terms[i])
    );

    band_row #(
      .PRODUCTS    (PRODUCTS),
      .INPUT_TERMS (1)
    ) u_row (
      .clk               (datapath_clk),
      .state             (state_word),
      .product_digit     (digit),
      .product_top       (state_top[i]),
      .input_terms       (input_terms[i]),
      .decision          (decision[i]),
      .early_coefficient (state_early[i]),
      .early_valid       (~early_invalid[i]),
      .late_coefficient  (state_late[i]),
      .late_valid        (~late_invalid[i]),
      .clear             (restart_at6 | mark[0]),
      .restore           (restore_first | restore_second),
      .restore_value     (restore_first ? restore_previous[i] : restore_last[i]),
      .value             (state_word[i]),
      .value_copy        (state_copy[i]),
      .clamp             (state_clamp[i])
    );
  end

  // Update the four output words
  for (genvar j = 0; j < 4; j++) begin : g_output
    band_row #(
      .PRODUCTS    (4),
      .INPUT_TERMS (0)
    ) u_row (
      .clk               (datapath_clk),
      .state             (state_copy),
      .product_digit     (output_digit[j]),
      .product_top       (output_top[j]),
      .input_terms       ('0),
      .decision          (decision[4+j]),
      .early_coefficient (output_early[j]),
      .early_valid       (~early_invalid[4+j]),
      .late_coefficient  (output_late[j]),
      .late_valid        (~late_invalid[4+j]),
      .clear             (1'b0),
      .restore           (1'b0),
      .restore_value     ('0),
      .value             (response[j]),
      .value_copy        (),
      .clamp             (output_clamp[j])
    );
  end

  assign clamp = |{state_clamp, output_clamp};

  // Keep the state before the last one for the snapshot
  always_ff @(posedge datapath_clk) begin
    state_previous <= state_word;
  end

  assign state_last = state_word;

endmodule
