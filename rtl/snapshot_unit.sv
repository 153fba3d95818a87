// Snapshot memories and rate switch

module snapshot_unit #(
  parameter int NUM_BANDS = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          cmd_switch,
  input  logic          switch_target,
  input  logic [3:0]    plan_a,
  input  logic [3:0]    plan_b,
  input  logic          run,
  input  logic          loop_running,
  input  logic          ramp_busy,
  input  logic          mux_settled,
  output logic          rate,
  output logic          busy,
  output logic          same_rate,
  output logic [31:0]   slot_valid,
  output logic          ev_done,
  output logic          switch_prep_req,
  output logic          switch_prep_rate,
  input  logic          switch_prep_done,
  output logic          switch_stop_req,
  input  logic          switch_stopped,
  input  logic [1023:0] switch_state,
  output logic          switch_restart_req,
  output logic          switch_restore_valid,
  output logic [1023:0] switch_restore_state,
  input  logic          read_req,
  input  logic          read_rate,
  input  logic [5:0]    read_word,
  input  logic [2:0]    read_lane,
  output logic          read_ack,
  output logic [31:0]   read_data
);

  localparam int BAND_BITS = 160 * NUM_BANDS;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_RAMP,
    PREPARE,
    STOP,
    SAVE,
    CLOCK,
    RESTORE,
    RESTORE_LAST,
    RESTART,
    RELEASE,
    DONE
  } state_t;

  state_t               state;
  logic                 command_previous;
  logic                 command_start;
  logic                 target_rate;
  logic                 resume;
  logic [3:0]           plan_slot;
  logic [3:0]           slot;
  logic [1:0]           word_index;
  logic                 restore_capture;
  logic [1:0]           restore_index;
  logic [BAND_BITS-1:0] restore_bands;
  logic [99:0]          restore_history;
  logic                 done_first;
  logic                 unit_write;
  logic                 unit_read;
  logic                 read_go;
  logic                 read_issued;
  logic [1:0]           ram_enable;
  logic [5:0]           ram_address;
  logic [255:0]         save_word;
  logic [255:0]         ram_read_data [2];
  logic [255:0]         restore_word;
  logic [255:0]         read_word_data;

  // Detect the switch command
  always_ff @(posedge clk) begin
    if (rst)
      command_previous <= 1'b0;
    else
      command_previous <= cmd_switch;
  end

  assign command_start = cmd_switch & ~command_previous;

  // Step through the switch
  // Wait with the loop either running or stopped as CTRL.RUN asks, so a start or stop in flight is not cut.
  always_ff @(posedge clk) begin
    if (rst) begin
      state                <= IDLE;
      rate                 <= 1'b0;
      same_rate            <= 1'b0;
      target_rate          <= 1'b0;
      resume               <= 1'b0;
      word_index           <= 2'd0;
      switch_prep_req      <= 1'b0;
      switch_stop_req      <= 1'b0;
      switch_restart_req   <= 1'b0;
      switch_restore_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command_start) begin
            same_rate   <= (switch_target == rate);
            target_rate <= switch_target;
            if (switch_target != rate)
              state <= WAIT_RAMP;
          end
        end

        WAIT_RAMP: begin
          if (!ramp_busy && loop_running == run) begin
            resume <= run;
            if (run) begin
              switch_prep_req <= 1'b1;
              state           <= PREPARE;
            end else begin
              rate  <= target_rate;
              state <= CLOCK;
            end
          end
        end

        PREPARE: begin
          if (switch_prep_done) begin
            switch_stop_req <= 1'b1;
            state           <= STOP;
          end
        end

        STOP: begin
          if (switch_stopped) begin
            word_index <= 2'd0;
            state      <= SAVE;
          end
        end

        SAVE: begin
          word_index <= word_index + 2'd1;
          if (word_index == 2'd3) begin
            rate  <= target_rate;
            state <= CLOCK;
          end
        end

        CLOCK: begin
          if (mux_settled) begin
            word_index <= 2'd0;
            if (!resume)
              state <= DONE;
            else if (slot_valid[{rate, plan_slot}])
              state <= RESTORE;
            else begin
              switch_restore_valid <= 1'b0;
              switch_restart_req   <= 1'b1;
              state                <= RESTART;
            end
          end
        end

        RESTORE: begin
          word_index <= word_index + 2'd1;
          if (word_index == 2'd3)
            state <= RESTORE_LAST;
        end

        RESTORE_LAST: begin
          switch_restore_valid <= 1'b1;
          switch_restart_req   <= 1'b1;
          state                <= RESTART;
        end

        RESTART: begin
          if (!switch_stopped) begin
            switch_prep_req    <= 1'b0;
            switch_stop_req    <= 1'b0;
            switch_restart_req <= 1'b0;
            state              <= RELEASE;
          end
        end

        RELEASE: begin
          if (!switch_prep_done)
            state <= DONE;
        end

        DONE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy             = (state != IDLE);
  assign switch_prep_rate = target_rate;

  // Take the slot of the rate in use
  assign plan_slot = rate ? plan_b : plan_a;

  always_ff @(posedge clk) begin
    if (state == STOP || (state == CLOCK && mux_settled))
      slot <= plan_slot;
  end

  // Clear a slot at its first word and set it at its last
  always_ff @(posedge clk) begin
    if (rst)
      slot_valid <= 32'd0;
    else if (unit_write && word_index == 2'd0)
      slot_valid[{rate, slot}] <= 1'b0;
    else if (unit_write && word_index == 2'd3)
      slot_valid[{rate, slot}] <= 1'b1;
  end

  // Signal the end of a switch for two clocks
  always_ff @(posedge clk) begin
    if (rst) begin
      done_first <= 1'b0;
      ev_done    <= 1'b0;
    end else begin
      done_first <= (state == DONE);
      ev_done    <= (state == DONE) | done_first;
    end
  end

  // Share the memory ports, the switch first
  assign unit_write = (state == SAVE);
  assign unit_read  = (state == RESTORE);
  assign read_go    = read_req & ~read_ack & ~read_issued & ~unit_write & ~unit_read;

  assign save_word   = switch_state[256*word_index +: 256];
  assign ram_address = read_go ? read_word : {slot, word_index};

  always_comb begin
    for (int i = 0; i < 2; i++)
      ram_enable[i] = ((unit_write | unit_read) & (rate == 1'(i))) | (read_go & (read_rate == 1'(i)));
  end

  sram_64x256 u_ram_a (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (unit_write),
    .address    (ram_address),
    .write_data (save_word),
    .read_data  (ram_read_data[0])
  );

  sram_64x256 u_ram_b (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (unit_write),
    .address    (ram_address),
    .write_data (save_word),
    .read_data  (ram_read_data[1])
  );

  // Collect the restored words
  always_ff @(posedge clk) begin
    if (rst)
      restore_capture <= 1'b0;
    else
      restore_capture <= unit_read;
  end

  always_ff @(posedge clk) begin
    restore_index <= word_index;
  end

  assign restore_word = ram_read_data[rate];

  // Clear the history ahead of a restore, so a cold restart loads the zero state
  always_ff @(posedge clk) begin
    if (state == CLOCK) begin
      restore_bands   <= '0;
      restore_history <= '0;
    end else if (restore_capture) begin
      for (int b = 0; b < BAND_BITS; b++) begin
        if (b / 256 == int'(restore_index))
          restore_bands[b] <= restore_word[b % 256];
      end
      if (restore_index == 2'd3)
        restore_history <= restore_word[131:32];
    end
  end

  always_comb begin
    switch_restore_state                  = '0;
    switch_restore_state[BAND_BITS-1:0]   = restore_bands;
    switch_restore_state[899:800]         = restore_history;
  end

  // Serve an AXI read in the clock after it is issued
  assign read_word_data = ram_read_data[read_rate];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_ack    <= 1'b0;
    end else begin
      read_issued <= read_go;
      if (read_issued)
        read_ack <= 1'b1;
      else if (!read_req)
        read_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued)
      read_data <= read_word_data[32*read_lane +: 32];
  end

endmodule
