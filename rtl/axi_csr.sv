// AXI4-Lite registers and memory bridge

module axi_csr #(
  parameter int NUM_BANDS = 4
) (
  input  logic                    clk,
  input  logic                    clk_core,
  input  logic                    ctl_rise,
  input  logic                    ctl_rst,
  input  logic                    axi_rst,

  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [15:2]             axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [15:2]             axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    irq,
  output logic                    ports_clear,

  output logic                    cfg_run,
  output logic                    cfg_dither,
  output logic [15:0]             cfg_gain,
  output logic [15:0]             cfg_r2,
  output logic [23:0]             cfg_ylimit,
  output logic [NUM_BANDS-1:0]    cfg_band_en,
  output logic [NUM_BANDS*8-1:0]  cfg_pos_a,
  output logic [NUM_BANDS*8-1:0]  cfg_pos_b,
  output logic [3:0]              plan_a,
  output logic [3:0]              plan_b,
  output logic [9:0]              cap_length,
  output logic [NUM_BANDS-1:0]    cmd_retune,
  output logic                    cmd_switch,
  output logic                    switch_target,
  output logic                    cmd_capture_arm,

  input  logic                    st_running,
  input  logic                    st_ramp_busy,
  input  logic                    rate,
  input  logic                    switch_busy,
  input  logic                    same_rate,
  input  logic                    capture_busy,
  input  logic [15:0]             cnt_saturation,
  input  logic [31:0]             cnt_underrun,
  input  logic [10:0]             cap_count,
  input  logic [31:0]             slot_valid,
  input  logic                    ev_saturation,
  input  logic                    ev_switch_done,
  input  logic                    ev_capture_done,
  input  logic                    ev_ramp_done,
  input  logic                    ev_underrun,

  output logic [NUM_BANDS-1:0]    tbl_req,
  output logic                    tbl_write,
  output logic                    tbl_bank,
  output logic [7:0]              tbl_address,
  output logic [63:0]             tbl_write_data,
  input  logic [NUM_BANDS-1:0]    tbl_ack,
  input  logic [NUM_BANDS*64-1:0] tbl_read_data,

  output logic                    cap_req,
  output logic [9:0]              cap_entry,
  output logic [1:0]              cap_lane,
  input  logic                    cap_ack,
  input  logic [31:0]             cap_read_data,

  output logic                    snap_req,
  output logic                    snap_rate,
  output logic [5:0]              snap_word,
  output logic [2:0]              snap_lane,
  input  logic                    snap_ack,
  input  logic [31:0]             snap_read_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_ADDRESS,
    DECODE,
    MEMORY,
    RELEASE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t        state;
  logic          axi_hold;
  logic          core_hold;
  logic          core_cleared;
  logic          core_reset_seen;
  logic          channels_settled;
  logic          arm_capture;
  logic          awready_reg;
  logic          wready_reg;
  logic          arready_reg;
  logic          bvalid_reg;
  logic          rvalid_reg;
  logic          aw_taken;
  logic          w_taken;
  logic          is_write;
  logic [15:2]   address;
  logic [31:0]   write_data;
  logic          strobe_full;

  logic          is_register;
  logic          is_carrier;
  logic          is_table;
  logic          is_capture;
  logic          is_snapshot;
  logic [3:0]    register_index;
  logic [2:0]    band;
  logic          read_only;
  logic          access_error;
  logic          register_access;
  logic          holding_write;
  logic          memory_ack;
  logic [31:0]   memory_read_data;
  logic [31:0]   register_read_data;
  logic          register_write;

  logic          ctrl_run;
  logic          ctrl_dither;
  logic          capture_arm;
  logic [4:0]    irq_status;
  logic [4:0]    irq_enable;
  logic [4:0]    irq_clear;
  logic [15:0]   carrier [NUM_BANDS];
  logic [31:0]   holding;

  logic                    st_running_seen;
  logic                    st_ramp_busy_seen;
  logic                    rate_seen;
  logic                    switch_busy_seen;
  logic                    same_rate_seen;
  logic                    capture_busy_seen;
  logic [15:0]             cnt_saturation_seen;
  logic [31:0]             cnt_underrun_seen;
  logic [10:0]             cap_count_seen;
  logic [31:0]             slot_valid_seen;
  logic                    ev_saturation_seen;
  logic                    ev_switch_done_seen;
  logic                    ev_capture_done_seen;
  logic                    ev_ramp_done_seen;
  logic                    ev_underrun_seen;
  logic [NUM_BANDS-1:0]    tbl_ack_seen;
  logic                    cap_ack_seen;
  logic                    snap_ack_seen;

  // Take the core's status and acknowledges at core clocks at which clk_ctl does not rise
  // clk_ctl comes from a register on clk_core, so in simulation it rises a delta after clk_core and would see
  // the new value of a register that changed at that edge, where silicon sees the old one. Read data needs no
  // copy, because it is stable from the clock that raises its acknowledge until the request falls.
  always_ff @(posedge clk_core) begin
    if (!ctl_rise) begin
      st_running_seen      <= st_running;
      st_ramp_busy_seen    <= st_ramp_busy;
      rate_seen            <= rate;
      switch_busy_seen     <= switch_busy;
      same_rate_seen       <= same_rate;
      capture_busy_seen    <= capture_busy;
      cnt_saturation_seen  <= cnt_saturation;
      cnt_underrun_seen    <= cnt_underrun;
      cap_count_seen       <= cap_count;
      slot_valid_seen      <= slot_valid;
      ev_saturation_seen   <= ev_saturation;
      ev_switch_done_seen  <= ev_switch_done;
      ev_capture_done_seen <= ev_capture_done;
      ev_ramp_done_seen    <= ev_ramp_done;
      ev_underrun_seen     <= ev_underrun;
      tbl_ack_seen         <= tbl_ack;
      cap_ack_seen         <= cap_ack;
      snap_ack_seen        <= snap_ack;
    end
  end

  // Reset the slave one clock after its ready outputs
  // A handshake that completes on the clock that first sees a reset is still taken, so the ready outputs,
  // which come straight from registers, are low on every clock at which a reset clears what is behind them.
  // axi_rst clears the channels and ctl_rst the registers, a clock after the ready outputs, so a transfer
  // that met a core reset alone is answered after it.
  always_ff @(posedge clk) begin
    axi_hold <= axi_rst;
    core_hold <= ctl_rst;
    core_cleared <= core_hold;
  end

  assign core_reset_seen = ctl_rst | core_hold;

  // Accept one transfer at a time, reads first
  always_ff @(posedge clk) begin
    if (axi_hold) begin
      state       <= IDLE;
      awready_reg <= 1'b0;
      wready_reg  <= 1'b0;
      arready_reg <= 1'b0;
      aw_taken    <= 1'b0;
      w_taken     <= 1'b0;
      is_write    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          aw_taken <= 1'b0;
          w_taken  <= 1'b0;
          if (core_reset_seen) begin
            state <= IDLE;
          end else if (axi_arvalid) begin
            arready_reg <= 1'b1;
            state       <= READ_ADDRESS;
          end else if (axi_awvalid || axi_wvalid) begin
            awready_reg <= 1'b1;
            wready_reg  <= 1'b1;
            state       <= WRITE_ADDRESS;
          end
        end

        READ_ADDRESS: begin
          arready_reg <= 1'b0;
          is_write    <= 1'b0;
          state       <= DECODE;
        end

        WRITE_ADDRESS: begin
          if (axi_awvalid && awready_reg) begin
            awready_reg <= 1'b0;
            aw_taken    <= 1'b1;
          end
          if (axi_wvalid && wready_reg) begin
            wready_reg <= 1'b0;
            w_taken    <= 1'b1;
          end

          // Raise a ready again that a core reset lowered
          if (!core_reset_seen && !aw_taken && !awready_reg) begin
            awready_reg <= 1'b1;
          end
          if (!core_reset_seen && !w_taken && !wready_reg) begin
            wready_reg <= 1'b1;
          end
          if ((aw_taken || (axi_awvalid && awready_reg)) && (w_taken || (axi_wvalid && wready_reg))) begin
            is_write <= 1'b1;
            state    <= DECODE;
          end
        end

        DECODE: begin
          if (access_error || register_access || holding_write || core_reset_seen)
            state <= is_write ? WRITE_RESPONSE : READ_RESPONSE;
          else if (!memory_ack)
            state <= MEMORY;
        end

        MEMORY: begin
          if (memory_ack || core_reset_seen)
            state <= RELEASE;
        end

        RELEASE: begin
          if (!memory_ack)
            state <= is_write ? WRITE_RESPONSE : READ_RESPONSE;
        end

        WRITE_RESPONSE: begin
          if (axi_bready && bvalid_reg)
            state <= IDLE;
        end

        READ_RESPONSE: begin
          if (axi_rready && rvalid_reg)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (axi_rst || core_reset_seen) begin
        awready_reg <= 1'b0;
        wready_reg  <= 1'b0;
        arready_reg <= 1'b0;
      end
    end
  end

  // Take the address and data at their handshakes
  always_ff @(posedge clk) begin
    if (state == READ_ADDRESS)
      address <= axi_araddr[15:2];
    else if (state == WRITE_ADDRESS && axi_awvalid && awready_reg)
      address <= axi_awaddr[15:2];
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_ADDRESS && axi_wvalid && wready_reg) begin
      write_data  <= axi_wdata;
      strobe_full <= (axi_wstrb == 4'b1111);
    end
  end

  // Decode the address
  assign is_register    = (address[15:6] == 10'd0);
  assign is_carrier     = (address[15:6] == 10'd1) && (address[5:2] < 4'(NUM_BANDS));
  assign band           = address[14:12] - 3'd2;
  assign is_table       = (address[15:12] >= 4'h2) && (address[15:12] <= 4'h6) && (band < 3'(NUM_BANDS));
  assign is_capture     = (address[15:14] == 2'b10);
  assign is_snapshot    = (address[15:12] == 4'hC);
  assign register_index = address[5:2];

  always_comb begin
    read_only = is_capture | is_snapshot;
    if (is_register) begin
      case (register_index)
        4'd0, 4'd2, 4'd11, 4'd12, 4'd14, 4'd15: read_only = 1'b1;
        default: read_only = 1'b0;
      endcase
    end
  end

  assign access_error    = ~(is_register | is_carrier | is_table | is_capture | is_snapshot)
                         | (is_write & (read_only | ~strobe_full));
  assign register_access = is_register | is_carrier;
  assign holding_write   = is_table & is_write & ~address[2];
  assign register_write  = (state == DECODE) & is_write & ~access_error & register_access;

  // Request the memory word with a four-phase handshake
  // A core reset drops the request, since it also clears the acknowledge.
  always_ff @(posedge clk) begin
    if (axi_hold || core_reset_seen) begin
      tbl_req  <= '0;
      cap_req  <= 1'b0;
      snap_req <= 1'b0;
    end else if (state == DECODE && !access_error && !register_access && !holding_write && !memory_ack) begin
      for (int b = 0; b < NUM_BANDS; b++)
        tbl_req[b] <= is_table & (band == 3'(b));
      cap_req  <= is_capture;
      snap_req <= is_snapshot;
    end else if (state == MEMORY && memory_ack) begin
      tbl_req  <= '0;
      cap_req  <= 1'b0;
      snap_req <= 1'b0;
    end
  end

  always_comb begin
    memory_ack = 1'b0;
    if (is_table) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (band == 3'(b))
          memory_ack = tbl_ack_seen[b];
      end
    end else if (is_capture) begin
      memory_ack = cap_ack_seen;
    end else if (is_snapshot) begin
      memory_ack = snap_ack_seen;
    end
  end

  assign tbl_write      = is_write;
  assign tbl_bank       = address[11];
  assign tbl_address    = address[10:3];
  assign tbl_write_data = {write_data, holding};
  assign cap_entry      = address[13:4];
  assign cap_lane       = address[3:2];
  assign snap_rate      = address[11];
  assign snap_word      = address[10:5];
  assign snap_lane      = address[4:2];

  always_comb begin
    memory_read_data = snap_read_data;
    if (is_table) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (band == 3'(b))
          memory_read_data = address[2] ? tbl_read_data[64*b+32 +: 32] : tbl_read_data[64*b +: 32];
      end
    end else if (is_capture) begin
      memory_read_data = cap_read_data;
    end
  end

  // Select the register to read
  always_comb begin
    register_read_data = 32'd0;
    if (is_carrier) begin
      for (int b = 0; b < NUM_BANDS; b++) begin
        if (register_index == 4'(b))
          register_read_data = {16'd0, carrier[b]};
      end
    end else begin
      case (register_index)
        4'd0:  register_read_data = {24'h434401, 8'(NUM_BANDS)};
        4'd1:  register_read_data = {29'd0, capture_arm, ctrl_dither, ctrl_run};
        4'd2:  register_read_data = {26'd0, capture_busy_seen, same_rate_seen, switch_busy_seen, st_ramp_busy_seen, rate_seen, st_running_seen};
        4'd3:  register_read_data = {27'd0, irq_status};
        4'd4:  register_read_data = {27'd0, irq_enable};
        4'd5:  register_read_data = {16'd0, cfg_gain};
        4'd6:  register_read_data = {16'd0, cfg_r2};
        4'd7:  register_read_data = {8'd0, cfg_ylimit};
        4'd8:  register_read_data = {31'd0, switch_target};
        4'd9:  register_read_data = {24'd0, plan_b, plan_a};
        4'd10: register_read_data = 32'(cfg_band_en);
        4'd11: register_read_data = {16'd0, cnt_saturation_seen};
        4'd12: register_read_data = cnt_underrun_seen;
        4'd13: register_read_data = {22'd0, cap_length};
        4'd14: register_read_data = {21'd0, cap_count_seen};
        default: register_read_data = slot_valid_seen;
      endcase
    end
  end

  // Respond
  always_ff @(posedge clk) begin
    if (axi_rst | axi_hold) begin
      bvalid_reg <= 1'b0;
      rvalid_reg <= 1'b0;
      axi_bresp  <= OKAY;
      axi_rresp  <= OKAY;
    end else if (state == DECODE && (access_error || register_access || holding_write || core_reset_seen)) begin
      bvalid_reg <= is_write;
      rvalid_reg <= ~is_write;
      axi_bresp  <= access_error ? SLVERR : OKAY;
      axi_rresp  <= access_error ? SLVERR : OKAY;
    end else if (state == RELEASE && !memory_ack) begin
      bvalid_reg <= is_write;
      rvalid_reg <= ~is_write;
      axi_bresp  <= OKAY;
      axi_rresp  <= OKAY;
    end else begin
      if (axi_bready)
        bvalid_reg <= 1'b0;
      if (axi_rready)
        rvalid_reg <= 1'b0;
    end
  end

  // Read zero from a memory that a core reset met
  always_ff @(posedge clk) begin
    if (state == DECODE && access_error)
      axi_rdata <= 32'd0;
    else if (state == DECODE && register_access)
      axi_rdata <= register_read_data;
    else if (state == DECODE && core_reset_seen)
      axi_rdata <= 32'd0;
    else if (state == MEMORY && memory_ack)
      axi_rdata <= memory_read_data;
    else if (state == MEMORY && core_reset_seen)
      axi_rdata <= 32'd0;
  end

  // Drive the handshakes straight from their registers
  assign axi_awready = awready_reg;
  assign axi_wready  = wready_reg;
  assign axi_arready = arready_reg;
  assign axi_bvalid  = bvalid_reg;
  assign axi_rvalid  = rvalid_reg;

  // Report that a core reset has cleared the registers, that every ready output and irq is low, and that an
  // AXI reset that the synchronizer has passed on has cleared the channels
  // clk_ctl stops in a core reset on this report, and the synchronizer on clk_ctl sees axi_aresetn only while
  // clk_ctl runs. So an AXI reset that has reached axi_rst keeps clk_ctl running until the state, bvalid and
  // rvalid have taken their reset values, and a release that axi_hold still holds keeps it until axi_hold falls.
  assign channels_settled = axi_rst ? (axi_hold & (state == IDLE) & ~bvalid_reg & ~rvalid_reg) : ~axi_hold;
  assign ports_clear      = core_cleared & ~(awready_reg | wready_reg | arready_reg | irq) & channels_settled;

  // Write the control registers
  always_ff @(posedge clk) begin
    if (core_hold) begin
      ctrl_run      <= 1'b0;
      ctrl_dither   <= 1'b0;
      irq_enable    <= 5'd0;
      cfg_gain      <= 16'h8000;
      cfg_r2        <= 16'h3FFC;
      cfg_ylimit    <= 24'h080000;
      switch_target <= 1'b0;
      plan_a        <= 4'd0;
      plan_b        <= 4'd0;
      cfg_band_en   <= '1;
      cap_length    <= 10'h3FF;
      for (int b = 0; b < NUM_BANDS; b++)
        carrier[b] <= 16'd0;
    end else if (register_write) begin
      if (is_carrier) begin
        for (int b = 0; b < NUM_BANDS; b++) begin
          if (register_index == 4'(b))
            carrier[b] <= write_data[15:0];
        end
      end else begin
        case (register_index)
          4'd1: begin
            ctrl_run    <= write_data[0];
            ctrl_dither <= write_data[1];
          end
          4'd4:  irq_enable    <= write_data[4:0];
          4'd5:  cfg_gain      <= write_data[15:0];
          4'd6:  cfg_r2        <= write_data[15:0];
          4'd7:  cfg_ylimit    <= write_data[23:0];
          4'd8:  switch_target <= write_data[0];
          4'd9: begin
            plan_a <= write_data[3:0];
            plan_b <= write_data[7:4];
          end
          4'd10: cfg_band_en   <= write_data[NUM_BANDS-1:0];
          4'd13: cap_length    <= write_data[9:0];
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANDS; b++) begin
      cfg_pos_a[8*b +: 8] = carrier[b][7:0];
      cfg_pos_b[8*b +: 8] = carrier[b][15:8];
    end
  end

  // Keep half 0 of a coefficient word
  always_ff @(posedge clk) begin
    if (core_hold)
      holding <= 32'd0;
    else if (state == DECODE && holding_write && !access_error)
      holding <= write_data;
  end

  // Hold RUN during a switch
  // A switch sees the loop either running or stopped, so RUN changes wait for its end.
  always_ff @(posedge clk) begin
    if (core_hold)
      cfg_run <= 1'b0;
    else if (!switch_busy_seen)
      cfg_run <= ctrl_run;
  end

  // Take DITHER at each start of the loop
  always_ff @(posedge clk) begin
    if (core_hold)
      cfg_dither <= 1'b0;
    else if (!switch_busy_seen && ctrl_run && !cfg_run)
      cfg_dither <= ctrl_dither;
  end

  // Arm a capture until it ends
  // CAPTURE_ARM is set exactly when the arm command goes to the capture buffer: by an arm while no capture is
  // armed, or at the clock at which the armed capture ends, and not while a reset holds the commands. A set bit
  // therefore always has a capture behind it that clears it.
  assign arm_capture = register_write & ~is_carrier & (register_index == 4'd1) & write_data[2]
                     & (~capture_arm | ev_capture_done_seen) & ~axi_hold & ~core_reset_seen;

  always_ff @(posedge clk) begin
    if (core_hold)
      capture_arm <= 1'b0;
    else if (arm_capture)
      capture_arm <= 1'b1;
    else if (ev_capture_done_seen)
      capture_arm <= 1'b0;
  end

  // Pulse the commands for one clock
  always_ff @(posedge clk) begin
    if (axi_hold || core_reset_seen) begin
      cmd_retune      <= '0;
      cmd_switch      <= 1'b0;
      cmd_capture_arm <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANDS; b++)
        cmd_retune[b] <= register_write & is_carrier & (register_index == 4'(b));
      cmd_switch      <= register_write & ~is_carrier & (register_index == 4'd8);
      cmd_capture_arm <= arm_capture;
    end
  end

  // Collect the interrupt flags, set before clear
  assign irq_clear = (register_write && !is_carrier && register_index == 4'd3) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (core_hold)
      irq_status <= 5'd0;
    else
      irq_status <= (irq_status & ~irq_clear)
                  | {ev_underrun_seen, ev_ramp_done_seen, ev_capture_done_seen, ev_switch_done_seen, ev_saturation_seen};
  end

  always_ff @(posedge clk) begin
    if (core_reset_seen)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

endmodule
