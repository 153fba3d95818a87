// Modulator loop core

module dsm_core #(
  parameter int NUM_BANDS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_next,
  input  logic                   scan_en,
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic [63:0]            smp_data,
  output logic                   ser_valid,
  output logic [3:0]             ser_data,
  input  logic                   cfg_run,
  input  logic                   cfg_dither,
  input  logic [15:0]            cfg_gain,
  input  logic [15:0]            cfg_r2,
  input  logic [23:0]            cfg_ylimit,
  input  logic [NUM_BANDS-1:0]   cfg_band_en,
  input  logic [NUM_BANDS*8-1:0] cfg_pos_a,
  input  logic [NUM_BANDS*8-1:0] cfg_pos_b,
  input  logic [NUM_BANDS-1:0]   cmd_retune,
  output logic                   st_running,
  output logic                   st_ramp_busy,
  output logic                   ev_saturation,
  output logic                   ev_ramp_done,
  output logic                   ev_underrun,
  output logic [15:0]            cnt_saturation,
  output logic [31:0]            cnt_underrun,
  input  logic [NUM_BANDS-1:0]   tbl_req,
  input  logic                   tbl_write,
  input  logic                   tbl_bank,
  input  logic [7:0]             tbl_address,
  input  logic [63:0]            tbl_write_data,
  output logic [NUM_BANDS-1:0]   tbl_ack,
  output logic [NUM_BANDS*64-1:0] tbl_read_data,
  input  logic                   rate,
  input  logic                   switch_prep_req,
  input  logic                   switch_prep_rate,
  output logic                   switch_prep_done,
  input  logic                   switch_stop_req,
  output logic                   switch_stopped,
  output logic [1023:0]          switch_state,
  input  logic                   switch_restart_req,
  input  logic                   switch_restore_valid,
  input  logic [1023:0]          switch_restore_state
);

  localparam int Y_WIDTH = 28;

  // Loop control from the sequencer
  logic                          accept;
  logic [9:0]                    run_pipe;
  logic [9:0]                    out_pipe;
  logic                          restart_at6;
  logic                          swap_wave;
  logic                          swap_full;
  logic                          gain_load;
  logic [15:0]                   gain;
  logic                          loop_start;
  logic [NUM_BANDS-1:0]          band_enable;
  logic                          inject_enable;
  logic [3:0][9:0]               inject_value;
  logic                          force_enable;
  logic [3:0]                    force_value;
  logic                          restore_first;
  logic                          restore_second;
  logic [15:1][20:0]             standby_hs;
  logic [13:0][23:0]             standby_threshold;
  logic [3:0][23:0]              standby_offset;
  logic [7:1][23:0]              standby_negative;
  logic [7:2][23:0]              standby_pair;

  // Coefficient unit handshakes
  logic [NUM_BANDS-1:0]             fetch;
  logic                             fetch_bank;
  logic [NUM_BANDS-1:0][7:0]        fetch_address;
  logic [NUM_BANDS-1:0]             fetch_done;
  logic [NUM_BANDS-1:0]             target_load;
  logic [NUM_BANDS-1:0]             expand_start;
  logic                             expand_step;
  logic [15:0]                      expand_r2;
  logic [NUM_BANDS-1:0]             expand_busy;
  logic [NUM_BANDS-1:0]             at_target;
  logic [NUM_BANDS-1:0][15:1][17:0] standby_response;

  // Loop data
  logic [3:0][9:0]                  sample;
  logic [3:0][9:0]                  sample_previous;
  logic [4*NUM_BANDS+3:0][3:0][4:0][2:0] sample_digit;
  logic [NUM_BANDS-1:0][3:0][19:0]  response;
  logic [NUM_BANDS-1:0]             band_clamp;
  logic [NUM_BANDS-1:0][7:0][3:0]   band_decision;
  logic [NUM_BANDS-1:0][3:0][19:0]  state_previous;
  logic [NUM_BANDS-1:0][3:0][19:0]  state_last;
  logic [3:0]                       decision;
  logic [4:0][3:0]                  history;
  logic [3:0][Y_WIDTH-1:0]          y_value;
  logic                             monitor_restart;

  // Slice the restored history
  logic [1:0][3:0][9:0]             restore_sample;
  logic [4:0][3:0]                  restore_decision;

  assign restore_sample = switch_restore_state[879:800];
  assign restore_decision = switch_restore_state[899:880];

  assign smp_ready = accept;

  input_stage #(
    .COPIES (4 * NUM_BANDS + 4)
  ) u_input (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .active          (accept | run_pipe[0] | run_pipe[1]),
    .accept          (accept),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .dither          (cfg_dither),
    .gain_load       (gain_load),
    .gain            (gain),
    .lfsr_init       (loop_start),
    .count_clear     (loop_start),
    .inject_enable   (inject_enable),
    .inject_value    (inject_value),
    .sample          (sample),
    .sample_previous (sample_previous),
    .sample_digit    (sample_digit),
    .ev_underrun     (ev_underrun),
    .cnt_underrun    (cnt_underrun)
  );

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_band
    logic [3:0][19:0] restore_previous;
    logic [3:0][19:0] restore_last;

    assign restore_previous = switch_restore_state[160*b+:80];
    assign restore_last = switch_restore_state[160*b+80+:80];

    dsm_band u_band (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .tbl_req          (tbl_req[b]),
      .tbl_write        (tbl_write),
      .tbl_bank         (tbl_bank),
      .tbl_address      (tbl_address),
      .tbl_write_data   (tbl_write_data),
      .tbl_ack          (tbl_ack[b]),
      .tbl_read_data    (tbl_read_data[64*b+:64]),
      .fetch            (fetch[b]),
      .fetch_bank       (fetch_bank),
      .fetch_address    (fetch_address[b]),
      .fetch_done       (fetch_done[b]),
      .target_load      (target_load[b]),
      .expand_start     (expand_start[b]),
      .expand_step      (expand_step),
      .expand_r2        (expand_r2),
      .expand_busy      (expand_busy[b]),
      .at_target        (at_target[b]),
      .standby_response (standby_response[b]),
      .active           ((|run_pipe[4:1]) & band_enable[b]),
      .restart_at6      (restart_at6),
      .swap_wave        (swap_wave),
      .swap_full        (swap_full),
      .restore_first    (restore_first),
      .restore_second   (restore_second),
      .restore_previous (restore_previous),
      .restore_last     (restore_last),
      .sample_digit     (sample_digit[4*b+:4]),
      .decision         (band_decision[b]),
      .response         (response[b]),
      .clamp            (band_clamp[b]),
      .state_previous   (state_previous[b]),
      .state_last       (state_last[b])
    );
  end

  decision_unit #(
    .NUM_BANDS (NUM_BANDS),
    .Y_WIDTH   (Y_WIDTH)
  ) u_decision (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .active            (|run_pipe[7:1]),
    .y_active          (run_pipe[8]),
    .restart_at6       (restart_at6),
    .swap_wave         (swap_wave),
    .swap_full         (swap_full),
    .standby_hs        (standby_hs),
    .standby_threshold (standby_threshold),
    .standby_offset    (standby_offset),
    .standby_negative  (standby_negative),
    .standby_pair      (standby_pair),
    .band_enable       (band_enable),
    .sample            (sample),
    .sample_digit      (sample_digit[4*NUM_BANDS+:4]),
    .response          (response),
    .force_enable      (force_enable),
    .force_value       (force_value),
    .band_decision     (band_decision),
    .decision          (decision),
    .history           (history),
    .y_value           (y_value)
  );

  coef_sequencer #(
    .NUM_BANDS (NUM_BANDS)
  ) u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .rst_next             (rst_next),
    .scan_en              (scan_en),
    .cfg_run              (cfg_run),
    .cfg_gain             (cfg_gain),
    .cfg_r2               (cfg_r2),
    .cfg_band_en          (cfg_band_en),
    .cfg_pos_a            (cfg_pos_a),
    .cfg_pos_b            (cfg_pos_b),
    .cmd_retune           (cmd_retune),
    .rate                 (rate),
    .switch_prep_req      (switch_prep_req),
    .switch_prep_rate     (switch_prep_rate),
    .switch_prep_done     (switch_prep_done),
    .switch_stop_req      (switch_stop_req),
    .switch_stopped       (switch_stopped),
    .switch_restart_req   (switch_restart_req),
    .switch_restore_valid (switch_restore_valid),
    .restore_sample       (restore_sample),
    .restore_decision     (restore_decision),
    .monitor_restart      (monitor_restart),
    .fetch                (fetch),
    .fetch_bank           (fetch_bank),
    .fetch_address        (fetch_address),
    .fetch_done           (fetch_done),
    .target_load          (target_load),
    .expand_start         (expand_start),
    .expand_step          (expand_step),
    .expand_r2            (expand_r2),
    .expand_busy          (expand_busy),
    .at_target            (at_target),
    .standby_response     (standby_response),
    .accept               (accept),
    .run_pipe             (run_pipe),
    .out_pipe             (out_pipe),
    .restart_at6          (restart_at6),
    .swap_wave            (swap_wave),
    .swap_full            (swap_full),
    .gain_load            (gain_load),
    .gain                 (gain),
    .loop_start           (loop_start),
    .band_enable          (band_enable),
    .inject_enable        (inject_enable),
    .inject_value         (inject_value),
    .force_enable         (force_enable),
    .force_value          (force_value),
    .restore_first        (restore_first),
    .restore_second       (restore_second),
    .standby_hs           (standby_hs),
    .standby_threshold    (standby_threshold),
    .standby_offset       (standby_offset),
    .standby_negative     (standby_negative),
    .standby_pair         (standby_pair),
    .st_running           (st_running),
    .st_ramp_busy         (st_ramp_busy),
    .ev_ramp_done         (ev_ramp_done)
  );

  saturation_monitor #(
    .NUM_BANDS (NUM_BANDS),
    .Y_WIDTH   (Y_WIDTH)
  ) u_monitor (
    .clk            (clk),
    .rst            (rst),
    .loop_start     (loop_start),
    .band_clamp     (band_clamp),
    .band_enable    (band_enable),
    .state_valid    (out_pipe[5]),
    .y_valid        (out_pipe[9]),
    .y_value        (y_value),
    .ylimit         (cfg_ylimit),
    .restart        (monitor_restart),
    .ev_saturation  (ev_saturation),
    .cnt_saturation (cnt_saturation)
  );

  output_packer u_packer (
    .clk       (clk),
    .rst       (rst),
    .valid     (out_pipe[8]),
    .decision  (decision),
    .ser_valid (ser_valid),
    .ser_data  (ser_data)
  );

  // Assemble the snapshot vector of the held loop
  always_comb begin
    switch_state = '0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (band_enable[b]) begin
        switch_state[160*b+:80] = state_previous[b];
        switch_state[160*b+80+:80] = state_last[b];
      end
    end
    switch_state[839:800] = sample_previous;
    switch_state[879:840] = sample;
    switch_state[899:880] = history;
  end

endmodule
