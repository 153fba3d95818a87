// Loop and coefficient sequencer

module coef_sequencer #(
  parameter int NUM_BANDS = 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_next,
  input  logic                                scan_en,

  input  logic                                cfg_run,
  input  logic [15:0]                         cfg_gain,
  input  logic [15:0]                         cfg_r2,
  input  logic [NUM_BANDS-1:0]                cfg_band_en,
  input  logic [NUM_BANDS*8-1:0]              cfg_pos_a,
  input  logic [NUM_BANDS*8-1:0]              cfg_pos_b,
  input  logic [NUM_BANDS-1:0]                cmd_retune,
  input  logic                                rate,

  input  logic                                switch_prep_req,
  input  logic                                switch_prep_rate,
  output logic                                switch_prep_done,
  input  logic                                switch_stop_req,
  output logic                                switch_stopped,
  input  logic                                switch_restart_req,
  input  logic                                switch_restore_valid,
  input  logic [1:0][3:0][9:0]                restore_sample,
  input  logic [4:0][3:0]                     restore_decision,

  input  logic                                monitor_restart,

  output logic [NUM_BANDS-1:0]                fetch,
  output logic                                fetch_bank,
  output logic [NUM_BANDS-1:0][7:0]           fetch_address,
  input  logic [NUM_BANDS-1:0]                fetch_done,
  output logic [NUM_BANDS-1:0]                target_load,
  output logic [NUM_BANDS-1:0]                expand_start,
  output logic                                expand_step,
  output logic [15:0]                         expand_r2,
  input  logic [NUM_BANDS-1:0]                expand_busy,
  input  logic [NUM_BANDS-1:0]                at_target,
  input  logic [NUM_BANDS-1:0][15:1][17:0]    standby_response,

  output logic                                accept,
  output logic [9:0]                          run_pipe,
  output logic [9:0]                          out_pipe,
  output logic                                restart_at6,
  output logic                                swap_wave,
  output logic                                swap_full,
  output logic                                gain_load,
  output logic [15:0]                         gain,
  output logic                                loop_start,
  output logic [NUM_BANDS-1:0]                band_enable,
  output logic                                inject_enable,
  output logic [3:0][9:0]                     inject_value,
  output logic                                force_enable,
  output logic [3:0]                          force_value,
  output logic                                restore_first,
  output logic                                restore_second,

  output logic [15:1][20:0]                   standby_hs,
  output logic [13:0][23:0]                   standby_threshold,
  output logic [3:0][23:0]                    standby_offset,
  output logic [7:1][23:0]                    standby_negative,
  output logic [7:2][23:0]                    standby_pair,

  output logic                                st_running,
  output logic                                st_ramp_busy,
  output logic                                ev_ramp_done
);

  localparam logic [2:0] LOOP_IDLE = 3'd0;
  localparam logic [2:0] LOOP_LOAD = 3'd1;
  localparam logic [2:0] LOOP_RUN = 3'd2;
  localparam logic [2:0] LOOP_DRAIN = 3'd3;
  localparam logic [2:0] LOOP_STOPPED = 3'd4;
  localparam logic [2:0] LOOP_REPLAY = 3'd5;
  localparam logic [2:0] LOOP_BEGIN = 3'd6;

  localparam logic [2:0] SET_IDLE = 3'd0;
  localparam logic [2:0] SET_FETCH = 3'd1;
  localparam logic [2:0] SET_EXPAND = 3'd2;
  localparam logic [2:0] SET_SUM = 3'd3;
  localparam logic [2:0] SET_TERMS = 3'd4;
  localparam logic [2:0] SET_READY = 3'd5;

  localparam int CONSTANTS = 31;

  logic [2:0] loop_state;
  logic [2:0] set_state;

  // Detect a one-clock pulse of each retune command
  logic [NUM_BANDS-1:0] retune_last;
  logic [NUM_BANDS-1:0] retune_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      retune_last <= '0;
    end else begin
      retune_last <= cmd_retune;
    end
  end

  assign retune_edge = cmd_retune & ~retune_last;

  // Switch handshake state
  logic switch_active;
  logic requests_low;
  logic restart_seen;

  assign requests_low = ~switch_prep_req & ~switch_stop_req & ~switch_restart_req;

  // Set requests: a start load, a switch preparation or a ramp step
  logic                 set_request;
  logic                 set_fetch;
  logic                 set_bank;
  logic [NUM_BANDS-1:0] set_bands;
  logic [NUM_BANDS-1:0] set_enable;
  logic                 set_for_ramp;
  logic                 ramp_prepared;

  // Standby constant sequence
  logic [NUM_BANDS-1:0] sum_enable;
  logic [3:0]           hs_index;
  logic [4:0]           constant_index;
  logic [1:0]           term_index;
  logic                 term_last;

  // Ramp state of each band
  logic [NUM_BANDS-1:0] retune_pending;
  logic [NUM_BANDS-1:0] retune_fetching;
  logic [NUM_BANDS-1:0] retune_waiting;
  logic                 target_open;
  logic [NUM_BANDS-1:0] ramp_request;
  logic [NUM_BANDS-1:0] ramping;
  logic                 ramp_busy;
  logic                 ramp_done_last;
  logic                 ramp_done;

  assign ramp_busy = |{retune_pending, retune_fetching, retune_waiting, ramp_request, ramping};

  // Count blocks at the port to find the ends of the ramp periods
  logic [9:0] block_count;
  logic       period_end;
  logic [7:0] period_delay;
  logic       swap_next;
  logic       period_action;

  assign period_end = accept && (block_count == 10'd1023);
  assign period_action = period_delay[7];

  // Replay counter and virtual block tags
  logic [2:0]       replay_count;
  logic             cold;
  logic             restart_pending;
  logic             port_real;
  logic             port_virtual;
  logic [2:0]       port_index;
  logic [2:0]       restart_pipe;
  logic [6:0]       tag_valid;
  logic [6:0][2:0]  tag_index;

  assign port_real = accept;
  assign port_virtual = (loop_state == LOOP_REPLAY) && (replay_count != 3'd0) && (replay_count <= 3'd5);
  assign port_index = replay_count - 3'd1;

  // Next configuration, taken at a start or a switch
  logic [15:0]          gain_next;
  logic [NUM_BANDS-1:0] enable_next;

  assign gain = gain_next;

  // Sequence the loop
  logic stop_now;

  assign stop_now = (loop_state == LOOP_RUN) && !cfg_run && !switch_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_state <= LOOP_IDLE;
      accept <= 1'b0;
      swap_full <= 1'b0;
      gain_load <= 1'b0;
      loop_start <= 1'b0;
      band_enable <= '0;
      restart_pending <= 1'b0;
      replay_count <= '0;
      cold <= 1'b0;
      switch_prep_done <= 1'b0;
      switch_stopped <= 1'b0;
      switch_active <= 1'b0;
      restart_seen <= 1'b0;
      block_count <= '0;
    end else begin
      swap_full <= 1'b0;
      gain_load <= 1'b0;
      loop_start <= 1'b0;

      if (accept) begin
        block_count <= block_count + 10'd1;
        restart_pending <= 1'b0;
      end

      case (loop_state)
        LOOP_IDLE: begin
          // Follow a switch at once while the loop does not run
          if (switch_prep_req) begin
            switch_prep_done <= 1'b1;
          end
          if (switch_stop_req && !switch_restart_req) begin
            switch_stopped <= 1'b1;
          end
          if (switch_restart_req) begin
            switch_stopped <= 1'b0;
          end
          if (requests_low) begin
            switch_prep_done <= 1'b0;
          end
          if (cfg_run && requests_low && !switch_prep_done && set_state == SET_IDLE) begin
            loop_state <= LOOP_LOAD;
          end
        end

        LOOP_LOAD: begin
          if (set_state == SET_READY) begin
            if (cfg_run) begin
              swap_full <= 1'b1;
              gain_load <= 1'b1;
              loop_start <= 1'b1;
              band_enable <= enable_next;
              loop_state <= LOOP_BEGIN;
            end else begin
              loop_state <= LOOP_IDLE;
            end
          end
        end

        // Start the dither and counters one clock ahead of block 0
        LOOP_BEGIN: begin
          accept <= 1'b1;
          restart_pending <= 1'b1;
          block_count <= '0;
          loop_state <= LOOP_RUN;
        end

        LOOP_RUN: begin
          if (stop_now) begin
            accept <= 1'b0;
            loop_state <= LOOP_IDLE;
          end else if (switch_active && switch_prep_done && switch_stop_req && !switch_restart_req
                       && !switch_stopped) begin
            accept <= 1'b0;
            loop_state <= LOOP_DRAIN;
          end
        end

        LOOP_DRAIN: begin
          if (run_pipe == '0) begin
            switch_stopped <= 1'b1;
            loop_state <= LOOP_STOPPED;
          end
        end

        LOOP_STOPPED: begin
          if (switch_restart_req) begin
            cold <= ~switch_restore_valid;
            replay_count <= '0;
            swap_full <= 1'b1;
            gain_load <= 1'b1;
            band_enable <= enable_next;
            loop_state <= LOOP_REPLAY;
          end
        end

        LOOP_REPLAY: begin
          replay_count <= replay_count + 3'd1;
          if (replay_count == 3'd5) begin
            accept <= 1'b1;
            restart_pending <= cold;
            loop_state <= LOOP_RUN;
          end
        end

        default: begin
          loop_state <= LOOP_IDLE;
        end
      endcase

      // Lower smp_ready a clock before a core reset clears the loop
      if (rst_next) begin
        accept <= 1'b0;
      end

      // Take a switch preparation when no ramp is under way
      if (loop_state == LOOP_RUN && !stop_now && switch_prep_req && !switch_active
          && !switch_prep_done && !ramp_busy && set_state == SET_IDLE) begin
        switch_active <= 1'b1;
      end
      if (switch_active && set_state == SET_READY && !set_for_ramp && !switch_prep_done) begin
        switch_prep_done <= 1'b1;
      end

      // Drop stopped once the replayed history has been used
      if (loop_state == LOOP_REPLAY || (loop_state == LOOP_RUN && tag_valid != '0)) begin
        restart_seen <= 1'b1;
      end
      if (restart_seen && loop_state == LOOP_RUN && tag_valid == '0) begin
        switch_stopped <= 1'b0;
        restart_seen <= 1'b0;
      end

      // End the switch when the snapshot unit has dropped its requests
      if (switch_active && requests_low && !switch_stopped && !restart_seen) begin
        switch_active <= 1'b0;
        switch_prep_done <= 1'b0;
      end
    end
  end

  // Shift the block pipes, which a stop of the loop empties at once
  // The block that the packer takes at the stop's edge still reaches the monitor, so its event counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_pipe <= '0;
      out_pipe <= '0;
      restart_pipe <= '0;
      tag_valid <= '0;
    end else if (stop_now) begin
      run_pipe <= '0;
      out_pipe <= {out_pipe[8], 9'd0};
      restart_pipe <= '0;
      tag_valid <= '0;
    end else begin
      run_pipe <= {run_pipe[8:0], port_real | port_virtual};
      out_pipe <= {out_pipe[8:0], port_real};
      restart_pipe <= {restart_pipe[1:0], port_real & restart_pending};
      tag_valid <= {tag_valid[5:0], port_virtual};
    end
    tag_index <= {tag_index[5:0], port_index};
  end

  // Take the monitor's restart in a drain too, but only for a block that the loop accepted
  assign restart_at6 = restart_pipe[2]
                     | (monitor_restart & (loop_state == LOOP_RUN))
                     | (monitor_restart & (loop_state == LOOP_DRAIN) & out_pipe[2]);

  // Replay the saved history: samples, states and forced decisions
  // Pad the history to eight entries so that any tag index reads a defined zero
  logic [7:0][3:0] decision_history;
  logic [1:0][3:0][9:0] sample_history;

  assign decision_history = cold ? '0 : {12'd0, restore_decision};
  assign sample_history = cold ? '0 : restore_sample;

  assign inject_enable = tag_valid[1] && (tag_index[1] >= 3'd3);
  assign inject_value = sample_history[tag_index[1] == 3'd4];
  assign restore_first = tag_valid[4] && (tag_index[4] == 3'd3);
  assign restore_second = tag_valid[4] && (tag_index[4] == 3'd4);
  assign force_enable = tag_valid[6];
  assign force_value = decision_history[tag_index[6]];

  // Drive the bands' coefficient units
  logic [NUM_BANDS-1:0] retune_fetch;

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      retune_fetch[b] = retune_pending[b] && !retune_fetching[b] && !retune_waiting[b] && !switch_active
                        && loop_state == LOOP_RUN && set_state != SET_FETCH && !set_request;
    end
  end

  // Load a fetched target only between expansions and away from a period action
  // A ramp step expands from the target, so a target that changed during its expansion would corrupt the set.
  assign target_open = (set_state == SET_IDLE || set_state == SET_READY) && !period_end && period_delay == '0;

  // Follow retunes, ramp periods and ramp steps
  logic [NUM_BANDS-1:0] step_bands;
  logic [NUM_BANDS-1:0] ramp_end;

  always_comb begin
    step_bands = '0;
    ramp_end = '0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (period_action && (ramp_request[b] || ramping[b])) begin
        if (at_target[b]) begin
          ramp_end[b] = 1'b1;
        end else begin
          step_bands[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || loop_state == LOOP_IDLE || stop_now) begin
      retune_pending <= '0;
      retune_fetching <= '0;
      retune_waiting <= '0;
      ramp_request <= '0;
      ramping <= '0;
      period_delay <= '0;
      ramp_prepared <= 1'b0;
      swap_next <= 1'b0;
      swap_wave <= 1'b0;
      ramp_done <= 1'b0;
      ramp_done_last <= 1'b0;
    end else begin
      period_delay <= {period_delay[6:0], period_end};

      // Delay the swap by a clock, because the input terms copy each block's digits a clock after
      // the input stage registers them
      swap_next <= period_end & ramp_prepared;
      swap_wave <= swap_next;

      if (period_end) begin
        ramp_prepared <= 1'b0;
      end
      if (set_state == SET_TERMS && term_last && constant_index == 5'(CONSTANTS - 1) && set_for_ramp) begin
        ramp_prepared <= 1'b1;
      end

      ramp_done <= |ramp_end;
      ramp_done_last <= ramp_done;

      for (int b = 0; b < NUM_BANDS; b++) begin
        if (retune_edge[b] && loop_state != LOOP_LOAD) begin
          retune_pending[b] <= 1'b1;
        end
        if (retune_fetch[b]) begin
          retune_pending[b] <= 1'b0;
          retune_fetching[b] <= 1'b1;
        end
        if (fetch_done[b] && retune_fetching[b]) begin
          retune_fetching[b] <= 1'b0;
          retune_waiting[b] <= 1'b1;
        end
        if (retune_waiting[b] && target_open) begin
          retune_waiting[b] <= 1'b0;
          ramp_request[b] <= 1'b1;
        end
        if (ramp_end[b]) begin
          ramping[b] <= 1'b0;
          ramp_request[b] <= 1'b0;
        end
        if (step_bands[b]) begin
          ramping[b] <= 1'b1;
          ramp_request[b] <= 1'b0;
        end
      end
    end
  end

  assign st_ramp_busy = ramp_busy;
  assign ev_ramp_done = ramp_done | ramp_done_last;
  assign st_running = (loop_state != LOOP_IDLE) && (loop_state != LOOP_LOAD);

  // Ask for a new standby set
  always_comb begin
    set_request = 1'b0;
    set_fetch = 1'b1;
    set_bank = rate;
    set_bands = '1;
    set_enable = enable_next;
    if (loop_state == LOOP_IDLE && cfg_run && requests_low && !switch_prep_done && set_state == SET_IDLE) begin
      set_request = 1'b1;
    end
    if (loop_state == LOOP_RUN && !stop_now && switch_prep_req && !switch_active
        && !switch_prep_done && !ramp_busy && set_state == SET_IDLE) begin
      set_request = 1'b1;
      set_bank = switch_prep_rate;
    end
    if (period_action && step_bands != '0) begin
      set_request = 1'b1;
      set_fetch = 1'b0;
      set_bands = step_bands;
      set_enable = band_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (set_request && set_fetch) begin
      gain_next <= cfg_gain;
      enable_next <= cfg_band_en;
    end
  end

  // Read the table words, expand them and sum the responses
  logic set_clear;

  assign set_clear = rst || (loop_state == LOOP_IDLE && set_state == SET_READY) || stop_now;

  always_ff @(posedge clk) begin
    if (set_clear) begin
      set_state <= SET_IDLE;
      set_for_ramp <= 1'b0;
    end else begin
      case (set_state)
        SET_IDLE: begin
          if (set_request) begin
            set_for_ramp <= ~set_fetch;
            sum_enable <= set_fetch ? cfg_band_en : set_enable;
            set_state <= set_fetch ? SET_FETCH : SET_EXPAND;
          end
        end
        SET_FETCH: begin
          if (fetch_done[0]) begin
            set_state <= SET_EXPAND;
          end
        end
        SET_EXPAND: begin
          if (expand_busy == '0 && expand_start == '0) begin
            hs_index <= 4'd1;
            set_state <= SET_SUM;
          end
        end
        SET_SUM: begin
          if (hs_index == 4'd15) begin
            set_state <= SET_TERMS;
          end
          hs_index <= hs_index + 4'd1;
        end
        SET_TERMS: begin
          if (term_last && constant_index == 5'(CONSTANTS - 1)) begin
            set_state <= SET_READY;
          end
        end
        SET_READY: begin
          if (set_for_ramp ? period_end : (loop_state == LOOP_REPLAY || swap_full)) begin
            set_state <= SET_IDLE;
          end
        end
        default: begin
          set_state <= SET_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= '0;
      target_load <= '0;
      expand_start <= '0;
    end else begin
      fetch <= '0;
      target_load <= '0;
      expand_start <= '0;
      if (set_state == SET_IDLE && set_request && set_fetch) begin
        fetch <= '1;
      end else begin
        fetch <= retune_fetch;
      end
      for (int b = 0; b < NUM_BANDS; b++) begin
        if ((fetch_done[b] && set_state == SET_FETCH) || (retune_waiting[b] && target_open)) begin
          target_load[b] <= 1'b1;
        end
      end
      if (set_state == SET_FETCH && fetch_done[0]) begin
        expand_start <= '1;
      end
      if (set_state == SET_IDLE && set_request && !set_fetch) begin
        expand_start <= set_bands;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_state == SET_IDLE && set_request) begin
      fetch_bank <= set_bank;
      expand_step <= ~set_fetch;
      if (set_fetch) begin
        expand_r2 <= cfg_r2;
      end
      for (int b = 0; b < NUM_BANDS; b++) begin
        fetch_address[b] <= set_bank ? cfg_pos_b[8*b+:8] : cfg_pos_a[8*b+:8];
      end
    end else if (set_state == SET_IDLE || set_state == SET_READY || retune_fetch != '0) begin
      fetch_bank <= rate;
      for (int b = 0; b < NUM_BANDS; b++) begin
        fetch_address[b] <= rate ? cfg_pos_b[8*b+:8] : cfg_pos_a[8*b+:8];
      end
    end
  end

  // Sum the enabled bands' responses, one lag a clock
  // Lag 0 reads zero, because the index wraps to it after the last lag.
  logic [NUM_BANDS-1:0][15:0][17:0] response_row;
  logic [20:0] hs_sum;

  for (genvar b = 0; b < NUM_BANDS; b++) begin : g_response
    assign response_row[b] = {standby_response[b], 18'd0};
  end

  always_comb begin
    hs_sum = '0;
    for (int b = 0; b < NUM_BANDS; b++) begin
      if (sum_enable[b]) begin
        hs_sum = hs_sum + 21'($signed(response_row[b][hs_index]));
      end
    end
  end

  logic             hs_clk;
  logic [14:0][20:0] hs_chain;

  clock_gate u_hs_gate (
    .clk         (clk),
    .enable      (set_state == SET_SUM),
    .test_enable (scan_en),
    .gated_clk   (hs_clk)
  );

  always_ff @(posedge hs_clk) begin
    hs_chain <= {hs_chain[13:0], hs_sum};
  end

  // Index HS by lag, with lag 0 reading zero
  logic [15:0][20:0] hs_lag;

  assign hs_lag[0] = '0;

  for (genvar l = 1; l <= 15; l++) begin : g_hs
    assign hs_lag[l] = hs_chain[15-l];
    assign standby_hs[l] = hs_chain[15-l];
  end

  // Give term n of constant c as a factor and a lag of HS
  function automatic logic [5:0] constant_term(input logic [4:0] c, input logic [1:0] n);
    int sample;
    logic [3:0] pattern;
    logic [3:0] lag;
    logic [1:0] factor;
    factor = 2'd0;
    lag = '0;
    pattern = '0;
    if (c < 5'd14) begin
      if (c < 5'd2) begin
        sample = 1;
        pattern = {1'b0, c[2:0]};
      end else if (c < 5'd6) begin
        sample = 2;
        pattern = {1'b0, 3'(c - 5'd2)};
      end else begin
        sample = 3;
        pattern = {1'b0, 3'(c - 5'd6)};
      end
      if (int'(n) < sample) begin
        lag = 4'(sample - int'(n));
        factor = pattern[n] ? 2'd2 : 2'd1;
      end
    end else if (c < 5'd18) begin
      lag = 4'(int'(c) - 13 + int'(n));
      factor = 2'd1;
    end else if (c < 5'd25) begin
      if (n == 2'd0) begin
        lag = 4'(int'(c) - 17);
        factor = 2'd3;
      end
    end else begin
      if (n < 2'd2) begin
        lag = 4'(int'(c) - 23 - int'(n));
        factor = 2'd3;
      end
    end
    return {factor, lag};
  endfunction

  // Give the number of terms of constant c, less one
  function automatic logic [1:0] last_term(input logic [4:0] c);
    if (c < 5'd2) begin
      return 2'd0;
    end else if (c < 5'd6) begin
      return 2'd1;
    end else if (c < 5'd14) begin
      return 2'd2;
    end else if (c < 5'd18) begin
      return 2'd3;
    end else if (c < 5'd25) begin
      return 2'd0;
    end
    return 2'd1;
  endfunction

  // Step the constant and term indices
  logic [4:0] constant_index_next;
  logic [1:0] term_index_next;

  assign term_last = (term_index == last_term(constant_index));

  always_comb begin
    constant_index_next = constant_index;
    term_index_next = term_index;
    if (!set_clear && set_state == SET_SUM && hs_index == 4'd15) begin
      constant_index_next = '0;
      term_index_next = '0;
    end
    if (!set_clear && set_state == SET_TERMS) begin
      term_index_next = term_index + 2'd1;
      if (term_last) begin
        term_index_next = '0;
        constant_index_next = constant_index + 5'd1;
      end
    end
  end

  // Decode the term of the next indices a clock ahead
  // The factor and the one-hot lag load in every clock, so they always hold the decode of the present indices.
  logic [5:0] term_next;
  logic [1:0] term_factor;
  logic [15:1] term_select;

  assign term_next = constant_term(constant_index_next, term_index_next);

  always_ff @(posedge clk) begin
    constant_index <= constant_index_next;
    term_index <= term_index_next;
    term_factor <= term_next[5:4];
    for (int l = 1; l <= 15; l++) begin
      term_select[l] <= (term_next[3:0] == 4'(l));
    end
  end

  // Accumulate the thresholds, offsets and decision terms, one term a clock
  logic [20:0] term_hs;
  logic [23:0] term_operand;
  logic        term_negate;
  logic [23:0] accumulator;
  logic [23:0] accumulator_base;
  logic [24:0] carry_sum;
  logic [23:0] constant_sum;

  // Choose HS by the one-hot lag, where lag 0 selects nothing and reads zero
  always_comb begin
    term_hs = '0;
    for (int l = 1; l <= 15; l++) begin
      term_hs = term_hs | (hs_lag[l] & {21{term_select[l]}});
    end
  end

  always_comb begin
    case (term_factor)
      2'd1: term_operand = 24'($signed(term_hs));
      2'd2: term_operand = ~24'($signed(term_hs));
      2'd3: term_operand = ~(24'($signed(term_hs)) << 1);
      default: term_operand = '0;
    endcase
  end

  assign term_negate = term_factor[1];
  assign accumulator_base = (term_index == 2'd0) ? 24'd0 : accumulator;

  // Add a negated term as its complement with a carry-in of one, in one adder
  // The carry-in rides on an appended low bit, which both operands set.
  assign carry_sum = {accumulator_base, term_negate} + {term_operand, term_negate};
  assign constant_sum = carry_sum[24:1];

  always_ff @(posedge clk) begin
    accumulator <= constant_sum;
  end

  logic                        constant_clk;
  logic [CONSTANTS-1:0][23:0]  constant_chain;

  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (set_state == SET_TERMS && term_last),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    constant_chain <= {constant_chain[CONSTANTS-2:0], constant_sum};
  end

  for (genvar c = 0; c < 14; c++) begin : g_threshold
    assign standby_threshold[c] = constant_chain[CONSTANTS-1-c];
  end

  for (genvar j = 0; j < 4; j++) begin : g_offset
    assign standby_offset[j] = constant_chain[CONSTANTS-1-(14+j)];
  end

  for (genvar l = 1; l <= 7; l++) begin : g_negative
    assign standby_negative[l] = constant_chain[CONSTANTS-1-(17+l)];
  end

  for (genvar l = 2; l <= 7; l++) begin : g_pair
    assign standby_pair[l] = constant_chain[CONSTANTS-1-(23+l)];
  end

endmodule
