// System simulations of clocks, resets and rate switches

`timescale 1ns / 1ps

module system_tb;
  import dsm_reference_pkg::*;

  // Register map
  localparam logic [15:0] AddrId = 16'h0000;
  localparam logic [15:0] AddrCtrl = 16'h0004;
  localparam logic [15:0] AddrStatus = 16'h0008;
  localparam logic [15:0] AddrIrqStatus = 16'h000C;
  localparam logic [15:0] AddrIrqEnable = 16'h0010;
  localparam logic [15:0] AddrGain = 16'h0014;
  localparam logic [15:0] AddrR2 = 16'h0018;
  localparam logic [15:0] AddrYlimit = 16'h001C;
  localparam logic [15:0] AddrSwitch = 16'h0020;
  localparam logic [15:0] AddrPlan = 16'h0024;
  localparam logic [15:0] AddrBandEnable = 16'h0028;
  localparam logic [15:0] AddrSatCount = 16'h002C;
  localparam logic [15:0] AddrUnderrunCount = 16'h0030;
  localparam logic [15:0] AddrCapLength = 16'h0034;
  localparam logic [15:0] AddrCapCount = 16'h0038;
  localparam logic [15:0] AddrSlotValid = 16'h003C;
  localparam logic [15:0] AddrCarrier = 16'h0040;

  localparam int StatusRate = 1;
  localparam int StatusSwitchBusy = 3;
  localparam int StatusSameRate = 4;
  localparam int FlagSwitchDone = 1;

  // Specified clocks and resets
  localparam real PeriodA = 0.67817;
  localparam real PeriodB = 0.81380;
  localparam real PeriodFab = 1.01725;
  localparam real PeriodScan = 10.0;
  localparam int MinPulsePs = 339;
  localparam real CoreResetMin = 32.0 * PeriodB;
  localparam int AxiResetCycles = 4;
  localparam int FabResetCycles = 4;
  localparam int NumBands = 2;

  // Sets of resets: bit 0 core_rst_n, bit 1 axi_aresetn, bit 2 fab_rst_n
  localparam int SetCore = 1;
  localparam int SetAxi = 2;
  localparam int SetFab = 4;
  localparam int SetAll = 7;

  // A gap this long in clk_core counts as a stopped clock.
  // A complete handshake takes at most three edges of each source, about 4.5 ns.
  localparam real StopLimit = 10.0;

  // Block ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic fab_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  wire clk_smp_out;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [63:0] smp_data = '0;
  wire clk_ser_out;
  wire ser_valid;
  wire [3:0] ser_data;
  wire clk_ctl_out;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = 4'hF;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire irq;
  logic obs_in_valid = 1'b0;
  logic [511:0] obs_in_data = '0;
  wire obs_out_valid;
  wire [511:0] obs_out_data;

  canastero_dsm #(
    .NUM_BANDS (NumBands)
  ) dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .clk_fab       (clk_fab),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .axi_aresetn   (axi_aresetn),
    .fab_rst_n     (fab_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_smp_out   (clk_smp_out),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .clk_ser_out   (clk_ser_out),
    .ser_valid     (ser_valid),
    .ser_data      (ser_data),
    .clk_ctl_out   (clk_ctl_out),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .obs_in_valid  (obs_in_valid),
    .obs_in_data   (obs_in_data),
    .obs_out_valid (obs_out_valid),
    .obs_out_data  (obs_out_data)
  );

  // Run settings
  string test_name = "clock_mux";
  string break_check = "";
  int seed = 1;
  int trials = 0;
  real watchdog_ns = 200000.0;
  real core_reset_length = CoreResetMin;
  real axi_reset_length = -1.0;
  real fab_reset_length = -1.0;
  int error_count = 0;
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  // Report a failed check
  function automatic void fail(string check, string message);
    error_count++;
    $display("FAIL %0.3f ns %s [%s]: %s", $realtime, test_name, check, message);
    if (error_count >= 30) begin
      $display("SIM FAIL %s: %0d errors, the run stops", test_name, error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic bit broken(string check);
    return break_check == check;
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_real(real limit);
    return limit * real'(random_word() % 100000) / 100000.0;
  endfunction

  function automatic int plusarg_seed();
    int value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  // Source clocks, random phase
  // A phase step is made by lengthening one low phase, so the sources themselves never give a short pulse.
  real step_a = 0.0;
  real step_b = 0.0;
  realtime rise_a_time = -1.0;
  realtime rise_b_time = -1.0;

  initial begin : source_a
    real edge_time;
    edge_time = 0.001 * ((plusarg_seed() * 7919) % 678);
    forever begin
      rise_a_time = edge_time;
      #(edge_time - $realtime);
      clk_a = 1'b1;
      edge_time += PeriodA / 2.0;
      #(edge_time - $realtime);
      clk_a = 1'b0;
      edge_time += PeriodA / 2.0 + step_a;
      step_a = 0.0;
    end
  end

  initial begin : source_b
    real edge_time;
    edge_time = 0.001 * ((plusarg_seed() * 104729) % 813);
    forever begin
      rise_b_time = edge_time;
      #(edge_time - $realtime);
      clk_b = 1'b1;
      edge_time += PeriodB / 2.0;
      #(edge_time - $realtime);
      clk_b = 1'b0;
      edge_time += PeriodB / 2.0 + step_b;
      step_b = 0.0;
    end
  end

  initial begin : source_fab
    real edge_time;
    edge_time = 0.001 * ((plusarg_seed() * 31) % 1017);
    forever begin
      #(edge_time - $realtime);
      clk_fab = ~clk_fab;
      edge_time += PeriodFab / 2.0;
    end
  end

  always #(PeriodScan / 2.0) scan_clk = ~scan_clk;

  // Wake stopped AXI tasks
  logic axi_timeout = 1'b0;
  always #5.0 axi_timeout = ~axi_timeout;

  // Forwarded clock pulse widths
  bit clock_check = 1'b0;
  realtime smp_change = 0.0;
  realtime ser_change = 0.0;
  realtime ctl_change = 0.0;
  logic smp_previous = 1'bx;
  logic ser_previous = 1'bx;
  logic ctl_previous = 1'bx;
  int shortest_high_ps = 1000000;
  int shortest_low_ps = 1000000;
  int shortest_ctl_ps = 1000000;
  realtime longest_gap = 0.0;
  longint core_edges = 0;
  longint ser_edges = 0;
  realtime ser_rise_time = 0.0;
  longint ctl_edges = 0;

  function automatic int width_ps(realtime from_time);
    return $rtoi(($realtime - from_time) * 1000.0 + 0.5);
  endfunction

  bit clock_seen_unknown = 1'b0;

  always @(clk_smp_out) begin : core_pulses
    int width;
    width = width_ps(smp_change);
    if ($isunknown(clk_smp_out)) clock_seen_unknown = 1'b1;
    if (clock_check) begin
      if ($isunknown(clk_smp_out)) begin
        fail("clock_x", "clk_smp_out (clk_core) is unknown");
      end else if (!$isunknown(smp_previous)) begin
        if (smp_previous === 1'b1 && width < shortest_high_ps) shortest_high_ps = width;
        if (smp_previous === 1'b0 && width < shortest_low_ps) shortest_low_ps = width;
        if (width < MinPulsePs) begin
          fail("pulse", $sformatf("clk_core %s phase of %0d ps, shorter than clk_a's high phase (%0d ps)",
                                  smp_previous ? "high" : "low", width, MinPulsePs));
        end
      end
    end
    if ($realtime - smp_change > longest_gap && clock_check) longest_gap = $realtime - smp_change;
    smp_change = $realtime;
    smp_previous = clk_smp_out;
  end

  always @(clk_ser_out) begin : serializer_pulses
    int width;
    width = width_ps(ser_change);
    if (clock_check) begin
      if ($isunknown(clk_ser_out)) begin
        fail("clock_x", "clk_ser_out is unknown");
      end else if (!$isunknown(ser_previous) && width < MinPulsePs) begin
        fail("pulse", $sformatf("clk_ser_out phase of %0d ps, shorter than clk_a's high phase", width));
      end
    end
    ser_change = $realtime;
    ser_previous = clk_ser_out;
  end

  always @(clk_ctl_out) begin : control_pulses
    int width;
    width = width_ps(ctl_change);
    if (clock_check) begin
      if ($isunknown(clk_ctl_out)) begin
        fail("clock_x", "clk_ctl_out is unknown");
      end else if (!$isunknown(ctl_previous)) begin
        if (width < shortest_ctl_ps) shortest_ctl_ps = width;
        if (width < MinPulsePs) begin
          fail("pulse", $sformatf("clk_ctl_out phase of %0d ps, shorter than clk_a's high phase", width));
        end
      end
    end
    ctl_change = $realtime;
    ctl_previous = clk_ctl_out;
  end

  always @(posedge clk_smp_out) core_edges++;
  always @(posedge clk_ser_out) begin
    ser_edges++;
    ser_rise_time = $realtime;
  end
  always @(posedge clk_ctl_out) ctl_edges++;

  // Core clock period, and the rate that it gives
  realtime core_rise_time = -1.0;
  real core_period_seen = 0.0;

  always @(posedge clk_smp_out) begin : core_period
    if (core_rise_time >= 0.0 && $realtime - core_rise_time < 1.0) core_period_seen = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  function automatic real core_period_nominal();
    if (core_period_seen > 0.5 * (PeriodA + PeriodB)) return PeriodB;
    return PeriodA;
  endfunction

  // Rising edges of clk_ctl_out from a known low, for the AXI reset length
  event ctl_clean_rise;
  longint ctl_clean_edges = 0;
  logic ctl_last = 1'bx;

  realtime axi_low_edge_time = -1000.0;

  always @(clk_ctl_out) begin : control_edges
    if (clk_ctl_out === 1'b1 && ctl_last === 1'b0) begin
      ctl_clean_edges++;
      if (axi_aresetn !== 1'b1) axi_low_edge_time = $realtime;
      ->ctl_clean_rise;
    end
    ctl_last = clk_ctl_out;
  end

  // Detect a stopped clk_core
  always #0.5 begin : core_stop
    if (clock_check && $realtime - smp_change > StopLimit) begin
      fail("stop", $sformatf("clk_core has not changed for %0.3f ns", $realtime - smp_change));
      smp_change = $realtime;
    end
  end

  // Control outputs known after reset
  function automatic bit outputs_known();
    return !$isunknown({smp_ready, ser_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                        irq, obs_out_valid, clk_ctl_out, clk_smp_out, clk_ser_out});
  endfunction

  function automatic string outputs_text();
    return $sformatf("smp_ready %b ser_valid %b awready %b wready %b arready %b bvalid %b rvalid %b irq %b obs_out_valid %b clk_ctl_out %b clk_smp_out %b clk_ser_out %b",
                     smp_ready, ser_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq,
                     obs_out_valid, clk_ctl_out, clk_smp_out, clk_ser_out);
  endfunction

  // Check outputs over a window
  task automatic check_known(input real window, input string what);
    realtime stop;
    stop = $realtime + window;
    while ($realtime < stop) begin
      if (!outputs_known()) begin
        fail("unknown", $sformatf("%s: %s", what, outputs_text()));
        return;
      end
      #0.05;
    end
  endtask

  // Reset windows at the ports
  realtime core_fall = -1000.0;
  realtime core_rise = -1000.0;
  longint ctl_edges_at_core_rise = 0;
  bit core_in_reset = 1'b0;
  longint ctl_edges_at_axi_fall = 0;
  bit axi_in_reset = 1'b0;
  longint ctl_clean_at_axi_fall = 0;
  longint ctl_clean_at_axi_rise = -100;

  // Core reset inside the block
  // Count the rising edges of clk_core after the fall. core_rst_n falls after the core registers have
  // sampled it in its time step, so the edges that count are those after the fall's time.
  longint core_edges_at_fall = 0;
  longint core_reset_edges = 0;
  bit core_reset_at_start = 1'b0;
  bit core_was_reset = 1'b0;
  longint ctl_edge_at_slave_reset = -1;

  // Sample port at the edges at which the core reset acts
  // The synchronizer takes core_rst_n at the first edge after its fall and the reset register follows two
  // edges later, so the loop is cleared at the fourth edge and at every edge after it. smp_ready must already
  // be low at those edges. The core reset tests and +reset_edge_check enable the check.
  localparam int ResetActsEdge = 4;
  bit reset_edge_check = 1'b0;
  realtime reset_act_time = -1.0;
  bit reset_edge_reported = 1'b0;
  logic pre_smp_ready;
  logic pre_smp_valid;

  always @(negedge clk_smp_out) begin : sample_port_sampler
    pre_smp_ready = smp_ready;
    pre_smp_valid = smp_valid;
  end

  always @(posedge clk_smp_out) begin : core_reset_count
    if (core_in_reset && $realtime > core_fall) begin
      core_reset_edges++;
      if (core_reset_edges == (core_reset_at_start ? 5 : 4)) reset_act_time = $realtime;
      if (reset_edge_check && core_reset_edges >= ResetActsEdge && pre_smp_ready !== 1'b0 && !reset_edge_reported) begin
        fail("reset_edge", $sformatf("smp_ready is %b%s at rising edge %0d of clk_core after core_rst_n fell, at which the core reset clears the loop",
                                     pre_smp_ready, pre_smp_valid === 1'b1 ? " with smp_valid high, so a block is taken" : "",
                                     core_reset_edges));
        reset_edge_reported = 1'b1;
      end
    end
  end

  function automatic bit core_reset_acting();
    return core_in_reset && core_reset_edges >= 5;
  endfunction

  // Ports in core reset
  // smp_ready is low from the third core edge, the AXI ready outputs and irq from the fourth (R1).
  // clk_ctl_out is low after the third, rises at the fourth and the sixth (R2, at which the registers
  // clear) and stops low from the seventh. The first core reset starts from a random or unknown divider,
  // slave and reset age, so there the slave may see it one edge later, and clk_ctl_out may run in either
  // phase, or not at all, until the slave is clear. It must then be low from the eighth edge on.
  // clk_ctl_out also runs on while an AXI reset that the slave's synchronizer has passed on clears the
  // channels. If axi_aresetn was low at a rising edge of clk_ctl_out within three clk_ctl periods before the
  // core reset or during it, clk_ctl_out is judged only from the fifteenth edge (seventeenth in the first
  // core reset), by which the longest such run, a release just before R4, has ended.
  bit [4:0] reset_ports_reported = '0;

  always @(negedge clk_smp_out) begin : core_reset_ports
    longint edge_count;
    longint slave_edge;
    bit ctl_judged;
    bit ctl_expected;
    bit axi_reset_near;
    edge_count = core_reset_edges;
    slave_edge = core_reset_at_start ? 5 : 4;
    axi_reset_near = axi_low_edge_time >= core_fall - 6.0 * core_period_nominal();
    if (core_in_reset && edge_count >= 3) begin
      // Judge clk_ctl_out only from edge 8 in the first core reset
      // A flag marks the edges left out, because a two-state simulator gives an X expectation a random value.
      if (core_reset_at_start) begin
        ctl_judged = edge_count >= (axi_reset_near ? 17 : 8);
        ctl_expected = broken("first_ctl");
      end else if (axi_reset_near && edge_count >= 7) begin
        ctl_judged = edge_count >= 15;
        ctl_expected = 1'b0;
      end else begin
        ctl_judged = 1'b1;
        ctl_expected = (edge_count == 4 || edge_count == 6);
      end
      if (smp_ready !== broken("reset_ports") && !reset_ports_reported[0]) begin
        fail("reset_ports", $sformatf("smp_ready is %b in core reset, after core clock edge %0d", smp_ready, edge_count));
        reset_ports_reported[0] = 1'b1;
      end
      if (edge_count >= 5 && ser_valid !== 1'b0 && !reset_ports_reported[1]) begin
        fail("reset_ports", $sformatf("ser_valid is %b in core reset", ser_valid));
        reset_ports_reported[1] = 1'b1;
      end
      if (ctl_judged && clk_ctl_out !== ctl_expected && !reset_ports_reported[2]) begin
        fail("reset_ports", $sformatf("clk_ctl_out is %b after core clock edge %0d of the core reset, expected %b",
                                      clk_ctl_out, edge_count, ctl_expected));
        reset_ports_reported[2] = 1'b1;
      end
      if (edge_count >= slave_edge && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
          && !reset_ports_reported[3]) begin
        fail("reset_ports", $sformatf("AXI ready outputs in core reset: awready %b wready %b arready %b, after core clock edge %0d",
                                      axi_awready, axi_wready, axi_arready, edge_count));
        reset_ports_reported[3] = 1'b1;
      end
      if (edge_count >= slave_edge && irq !== 1'b0 && !reset_ports_reported[4]) begin
        fail("reset_ports", $sformatf("irq is %b in core reset, after core clock edge %0d", irq, edge_count));
        reset_ports_reported[4] = 1'b1;
      end
    end
  end

  // AXI outputs before clk_ctl_out rises
  // Sample them a little after the core clock's falling edge while clk_ctl_out is low, so that the
  // inputs driven at that edge have settled and no register has moved yet.
  logic pre_awready;
  logic pre_wready;
  logic pre_bvalid;
  logic [1:0] pre_bresp;
  logic pre_arready;
  logic pre_rvalid;
  logic [31:0] pre_rdata;
  logic [1:0] pre_rresp;

  always @(negedge clk_smp_out) begin : axi_sampler
    #0.01;
    if (clk_ctl_out === 1'b0) begin
      pre_awready = axi_awready;
      pre_wready = axi_wready;
      pre_bvalid = axi_bvalid;
      pre_bresp = axi_bresp;
      pre_arready = axi_arready;
      pre_rvalid = axi_rvalid;
      pre_rdata = axi_rdata;
      pre_rresp = axi_rresp;
    end
    axi_reset_outputs();
  end

  // AXI reset: the third rising edge of clk_ctl_out that samples axi_aresetn low is the last at which a
  // transfer can complete, and the fifth that samples it high is the first again, so every ready and
  // valid output must be low at the edges between
  bit axi_ports_reported = 1'b0;

  function automatic void axi_reset_outputs();
    longint next_edge;
    bit quiet;
    next_edge = ctl_clean_edges + 1;
    quiet = (axi_in_reset && next_edge - ctl_clean_at_axi_fall >= 4)
            || (!axi_in_reset && next_edge - ctl_clean_at_axi_rise <= 4);
    if (quiet && !axi_ports_reported
        && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
      fail("axi_reset_ports", $sformatf("at clk_ctl_out edge %0d after axi_aresetn %s: awready %b wready %b arready %b bvalid %b rvalid %b",
                                        axi_in_reset ? next_edge - ctl_clean_at_axi_fall : next_edge - ctl_clean_at_axi_rise,
                                        axi_in_reset ? "fell" : "rose",
                                        axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      axi_ports_reported = 1'b1;
    end
  endfunction

  // Transfers at the AXI port
  // Responses come in order, one transfer at a time, so the n-th response of a channel belongs to its n-th
  // transfer. A core reset alone leaves the open transfers open, and only an AXI reset ends them.
  int reads_open = 0;
  int writes_open = 0;
  int responses_seen = 0;
  int hold_edges = 8;
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  realtime write_taken_time = 0.0;
  realtime read_taken_time = 0.0;
  longint write_taken_edge = 0;
  longint monitor_edge = 0;
  int reads_taken = 0;
  int reads_answered = 0;
  int writes_taken = 0;
  int writes_answered = 0;
  logic [31:0] read_data_log[int];
  logic [1:0] read_code_log[int];
  logic [1:0] write_code_log[int];
  longint read_edge_log[int];
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;
  logic [1:0] waiting_bresp;
  logic [31:0] waiting_rdata;
  logic [1:0] waiting_rresp;

  always @(posedge clk_ctl_out) begin : axi_monitor
    bit in_hold;
    bit in_axi_reset;
    monitor_edge++;

    // Record the edge at which the slave first sees a core reset (R1, the fourth core edge)
    if (core_in_reset && !core_reset_at_start && core_reset_edges == 4) ctl_edge_at_slave_reset = monitor_edge;

    in_hold = core_reset_acting() || (ctl_edges - ctl_edges_at_core_rise <= longint'(broken("hold") ? hold_edges + 4 : hold_edges)
                                && core_rise > core_fall);
    in_axi_reset = axi_in_reset && ctl_edges - ctl_edges_at_axi_fall > 3;
    if (axi_arvalid === 1'b1 && pre_arready === 1'b1) begin
      if (in_hold) fail("reset_accept", "a read address was accepted while the core reset holds the slave");
      if (in_axi_reset) fail("reset_accept", "a read address was accepted in AXI reset");
      reads_open++;
      reads_taken++;
      read_taken_time = $realtime;
    end
    if (axi_awvalid === 1'b1 && pre_awready === 1'b1) begin
      if (in_hold) fail("reset_accept", "a write address was accepted while the core reset holds the slave");
      if (in_axi_reset) fail("reset_accept", "a write address was accepted in AXI reset");
      address_taken = 1'b1;
    end
    if (axi_wvalid === 1'b1 && pre_wready === 1'b1) begin
      if (in_hold) fail("reset_accept", "write data was accepted while the core reset holds the slave");
      if (in_axi_reset) fail("reset_accept", "write data was accepted in AXI reset");
      data_taken = 1'b1;
    end
    if (address_taken && data_taken) begin
      writes_open++;
      writes_taken++;
      write_taken_time = $realtime;
      write_taken_edge = monitor_edge;
      address_taken = 1'b0;
      data_taken = 1'b0;
    end
    if (broken("stray")) reads_open = 0;
    if (pre_rvalid === 1'b1 && axi_rready === 1'b1) begin
      if (reads_open == 0) fail("stray_response", "read data with no read open");
      else reads_open--;
      responses_seen++;
      reads_answered++;
      read_data_log[reads_answered] = pre_rdata;
      read_code_log[reads_answered] = pre_rresp;
      read_edge_log[reads_answered] = ctl_edges;
    end
    if (pre_bvalid === 1'b1 && axi_bready === 1'b1) begin
      if (writes_open == 0) fail("stray_response", "a write response with no write open");
      else writes_open--;
      responses_seen++;
      writes_answered++;
      write_code_log[writes_answered] = pre_bresp;
    end

    // Note the responses that wait at this edge
    write_waiting = pre_bvalid === 1'b1 && axi_bready !== 1'b1;
    waiting_bresp = pre_bresp;
    read_waiting = pre_rvalid === 1'b1 && axi_rready !== 1'b1;
    waiting_rdata = pre_rdata;
    waiting_rresp = pre_rresp;
  end

  // A waiting response stays, unchanged, until it is taken, also across a core reset
  // Judge it only after the first AXI reset, since the channels start from random contents.
  bit [1:0] waiting_reported = '0;
  bit channels_known = 1'b0;

  always @(negedge clk_smp_out) begin : response_hold
    if (axi_in_reset || axi_aresetn !== 1'b1 || !channels_known) begin
      write_waiting = 1'b0;
      read_waiting = 1'b0;
    end
    if (write_waiting && {axi_bvalid, axi_bresp} !== {1'b1, waiting_bresp} && !waiting_reported[0]) begin
      fail("lost_response", $sformatf("a waiting write response changed before it was taken: bvalid %b bresp %b, was 1 %b",
                                      axi_bvalid, axi_bresp, waiting_bresp));
      waiting_reported[0] = 1'b1;
    end
    if (read_waiting && {axi_rvalid, axi_rdata, axi_rresp} !== {1'b1, waiting_rdata, waiting_rresp} && !waiting_reported[1]) begin
      fail("lost_response", $sformatf("a waiting read response changed before it was taken: rvalid %b rdata %h rresp %b, was 1 %h %b",
                                      axi_rvalid, axi_rdata, axi_rresp, waiting_rdata, waiting_rresp));
      waiting_reported[1] = 1'b1;
    end
  end

  // Drop transfers an AXI reset ends
  function automatic void drop_open_transfers();
    reads_open = 0;
    writes_open = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    reads_answered = reads_taken;
    writes_answered = writes_taken;
  endfunction

  // Require an answer to every transfer that a core reset met
  // Called once the slave has answered a transfer taken after the reset, since it answers in order.
  function automatic void check_answered(string what);
    if (reads_open != 0 || writes_open != 0 || address_taken != data_taken) begin
      fail("lost_response", $sformatf("%s: %0d reads and %0d writes got no response%s", what, reads_open, writes_open,
                                      address_taken != data_taken ? ", and a write has only one handshake" : ""));
      reads_open = 0;
      writes_open = 0;
    end
  endfunction

  // Wait for the drive point
  task automatic ctl_point();
    do @(negedge clk_smp_out); while (clk_ctl_out !== 1'b0);
  endtask

  // Wait for clk_ctl_out to rise
  // Return 1 ps after the edge, so that the monitor and the block see the inputs of the edge.
  task automatic ctl_edge(output bit is_edge);
    longint edges_before;
    edges_before = ctl_edges;
    @(posedge clk_ctl_out or posedge axi_timeout);
    #0.001;
    is_edge = (ctl_edges != edges_before);
  endtask

  // AXI master
  // Each valid stays high until its handshake, and each task takes the response of its own transfer.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input bit wait_response,
                           output logic [1:0] response);
    realtime start;
    int number;
    response = 2'bxx;
    start = $realtime;
    ctl_point();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      bit is_edge;
      ctl_edge(is_edge);
      if (is_edge && pre_awready === 1'b1) axi_awvalid = 1'b0;
      if (is_edge && pre_wready === 1'b1) axi_wvalid = 1'b0;
      if ($realtime - start > 1000.0) begin
        fail("axi", $sformatf("write to %h was not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    number = writes_taken;
    if (!wait_response) return;
    while (writes_answered < number) begin
      ctl_point();
      if ($realtime - start > 1000.0) begin
        fail("axi", $sformatf("write to %h got no response", address));
        writes_answered = writes_taken;
        writes_open = 0;
        return;
      end
    end
    response = write_code_log[number];
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    realtime start;
    int number;
    data = 'x;
    response = 2'bxx;
    start = $realtime;
    ctl_point();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (axi_arvalid) begin
      bit is_edge;
      ctl_edge(is_edge);
      if (is_edge && pre_arready === 1'b1) axi_arvalid = 1'b0;
      if ($realtime - start > 1000.0) begin
        fail("axi", $sformatf("read of %h was not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    number = reads_taken;
    while (reads_answered < number) begin
      ctl_point();
      if ($realtime - start > 1000.0) begin
        fail("axi", $sformatf("read of %h got no data", address));
        reads_answered = reads_taken;
        reads_open = 0;
        return;
      end
    end
    if (read_data_log.exists(number)) begin
      data = read_data_log[number];
      response = read_code_log[number];
    end
  endtask

  // Register access
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 1'b1, response);
    if (response !== (broken("axi") ? 2'b10 : 2'b00)) fail("axi", $sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) fail("axi", $sformatf("read of %h: response %b", address, response));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string check,
                           input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail(check, $sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic reg_check_bit(input logic [15:0] address, input int position, input bit expected,
                               input string check, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data[position] !== expected) fail(check, $sformatf("%s reads %b, expected %b", name, data[position], expected));
  endtask

  // Register mirror
  bit [15:0] reg_gain;
  bit [15:0] reg_r2;
  bit [23:0] reg_ylimit;
  bit [7:0] reg_plan;
  bit [4:0] reg_irq_enable;
  bit [MaxBands-1:0] reg_band_enable;
  bit [15:0] reg_carrier[MaxBands];
  bit [2:0] reg_ctrl;
  bit [63:0] table_word[NumBands][2][256];
  int rate = 0;

  function automatic void reset_mirror();
    reg_gain = 16'h8000;
    reg_r2 = 16'h3FFC;
    reg_ylimit = 24'h08_0000;
    reg_plan = 8'h00;
    reg_irq_enable = 5'h00;
    reg_band_enable = '0;
    for (int b = 0; b < NumBands; b++) reg_band_enable[b] = 1'b1;
    for (int b = 0; b < MaxBands; b++) reg_carrier[b] = 16'h0000;
    reg_ctrl = 3'b000;
    rate = 0;
  endfunction

  // Check reset values
  task automatic check_reset_values(input string what);
    string check;
    check = "reset_values";
    reg_check(AddrId, {24'h434401, 8'(NumBands)}, check, {what, ": ID"});
    reg_check(AddrCtrl, 32'h0, check, {what, ": CTRL"});
    reg_check(AddrStatus, 32'h0, check, {what, ": STATUS"});
    reg_check(AddrIrqStatus, 32'h0, check, {what, ": IRQ_STATUS"});
    reg_check(AddrIrqEnable, 32'h0, check, {what, ": IRQ_ENABLE"});
    reg_check(AddrGain, 32'h8000, check, {what, ": GAIN"});
    reg_check(AddrR2, 32'h3FFC, check, {what, ": R2"});
    reg_check(AddrYlimit, 32'h8_0000, check, {what, ": YLIMIT"});
    reg_check(AddrSwitch, 32'h0, check, {what, ": SWITCH"});
    reg_check(AddrPlan, 32'h0, check, {what, ": PLAN"});
    reg_check(AddrBandEnable, 32'(2 ** NumBands - 1), check, {what, ": BAND_EN"});
    reg_check(AddrSatCount, 32'h0, check, {what, ": SAT_COUNT"});
    reg_check(AddrUnderrunCount, 32'h0, check, {what, ": UNDERRUN_COUNT"});
    reg_check(AddrCapLength, 32'h3FF, check, {what, ": CAP_LENGTH"});
    reg_check(AddrCapCount, 32'h0, check, {what, ": CAP_COUNT"});
    reg_check(AddrSlotValid, 32'h0, check, {what, ": SLOT_VALID"});
    for (int b = 0; b < NumBands; b++) begin
      reg_check(16'(AddrCarrier + 4 * b), 32'h0, check, $sformatf("%s: CARRIER[%0d]", what, b));
    end
  endtask

  // Check written registers
  task automatic check_control_registers(input string what);
    string check;
    check = "control_values";
    reg_check(AddrGain, {16'h0, reg_gain ^ 16'(broken("control"))}, check, {what, ": GAIN"});
    reg_check(AddrR2, {16'h0, reg_r2}, check, {what, ": R2"});
    reg_check(AddrYlimit, {8'h0, reg_ylimit}, check, {what, ": YLIMIT"});
    reg_check(AddrPlan, {24'h0, reg_plan}, check, {what, ": PLAN"});
    reg_check(AddrIrqEnable, {27'h0, reg_irq_enable}, check, {what, ": IRQ_ENABLE"});
    for (int b = 0; b < NumBands; b++) begin
      reg_check(16'(AddrCarrier + 4 * b), {16'h0, reg_carrier[b]}, check, $sformatf("%s: CARRIER[%0d]", what, b));
    end
  endtask

  // Measure the core clock period
  task automatic check_core_rate(input int expected_rate, input string check, input string what);
    realtime first;
    real period;
    real expected;
    @(posedge clk_smp_out);
    first = $realtime;
    repeat (12) @(posedge clk_smp_out);
    period = ($realtime - first) / 12.0;
    expected = (expected_rate != 0) != broken("rate") ? PeriodB : PeriodA;
    if (period < expected * 0.99 || period > expected * 1.01) begin
      fail(check, $sformatf("%s: clk_core period %0.4f ns, expected %0.4f ns (rate %s)", what, period, expected,
                            expected_rate ? "B" : "A"));
    end
  endtask

  // Coefficient words
  function automatic bit [15:0] coefficient_address(int band, int bank, int word, int half);
    return 16'(32'h2000 + 32'h1000 * band + 32'h800 * bank + 8 * word + 4 * half);
  endfunction

  function automatic int to_q14(real value);
    return $rtoi($floor(value * 16384.0 + 0.5));
  endfunction

  // Reference word of a position
  function automatic bit [63:0] carrier_word(int position, int word_rate);
    real sample_hz;
    real carrier_hz;
    real radius;
    int c1;
    int c2;
    int g;
    sample_hz = (word_rate == 0) ? 4.0 * 1474.56e6 : 4.0 * 1228.80e6;
    carrier_hz = 600.0e6 + 6.0e6 * position;
    radius = $sqrt(16380.0 / 16384.0);
    c1 = to_q14(2.0 * radius * $cos(2.0 * 3.14159265358979 * (carrier_hz - 4.0e6) / sample_hz));
    c2 = to_q14(2.0 * radius * $cos(2.0 * 3.14159265358979 * (carrier_hz + 4.0e6) / sample_hz));
    g = to_q14(0.025);
    return {16'(g), 16'(g), 16'(c2), 16'(c1)};
  endfunction

  task automatic coefficient_write(input int band, input int bank, input int word, input bit [63:0] value);
    reg_write(coefficient_address(band, bank, word, 0), value[31:0]);
    reg_write(coefficient_address(band, bank, word, 1), value[63:32]);
    table_word[band][bank][word] = value;
  endtask

  task automatic coefficient_read(input int band, input int bank, input int word, output bit [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(coefficient_address(band, bank, word, 0), low);
    reg_read(coefficient_address(band, bank, word, 1), high);
    value = {high, low};
  endtask

  // Carrier plans
  int plan_a[NumBands] = '{30, 85};
  int plan_b[NumBands] = '{25, 70};

  task automatic load_tables();
    for (int b = 0; b < NumBands; b++) begin
      coefficient_write(b, 0, plan_a[b], carrier_word(plan_a[b], 0));
      coefficient_write(b, 1, plan_b[b], carrier_word(plan_b[b], 1));
    end
  endtask

  task automatic write_carriers();
    for (int b = 0; b < NumBands; b++) begin
      reg_write(16'(AddrCarrier + 4 * b), {16'h0, 8'(plan_b[b]), 8'(plan_a[b])});
      reg_carrier[b] = {8'(plan_b[b]), 8'(plan_a[b])};
    end
  endtask

  task automatic write_plan(input int at_a, input int at_b);
    reg_write(AddrPlan, 32'(at_b << 4 | at_a));
    reg_plan = 8'(at_b << 4 | at_a);
  endtask

  // Sustained workload source
  bit source_on = 1'b0;
  longint source_index = 0;

  // Quiet source with one full-scale block
  // While quiet_source is set the source gives zero samples, except the block that the model numbers
  // spike_block, which is full scale. With loud_after_spike the workload follows that block.
  localparam bit [63:0] FullScaleBlock = 64'h7FFF_7FFF_7FFF_7FFF;
  bit quiet_source = 1'b0;
  bit loud_after_spike = 1'b0;
  longint spike_block = -1;

  // Model YLIMIT from a given block on
  longint ylimit_block = -1;
  longint ylimit_next = 0;

  function automatic bit [63:0] source_block(longint block_index);
    bit [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      real value;
      real n;
      int code;
      n = real'(4 * block_index + lane);
      value = 0.0;
      for (int b = 0; b < NumBands; b++) begin
        value += $sin(2.0 * 3.14159265358979 * (600.0e6 + 6.0e6 * plan_a[b]) / (4.0 * 1474.56e6) * n + 0.7 * b);
      end
      code = $rtoi($floor(0.4 * 32767.0 * value / NumBands + 0.5));
      data[16 * lane +: 16] = 16'(code);
    end
    return data;
  endfunction

  // Reference model loop tracking
  typedef enum int {
    LoopIdle,
    LoopStarting,
    LoopRunning,
    LoopSwitching,
    LoopStopping,
    LoopReset
  } loop_phase_t;

  dsm_reference model;
  loop_phase_t loop_phase = LoopIdle;
  bit model_check = 1'b0;
  bit switch_stopped = 1'b0;
  bit switch_applied = 1'b0;
  int switch_target = 0;
  longint switch_last_block = -1;
  longint switch_last_restart = -1;
  int switch_old_plan = 0;
  int switch_new_plan = 0;
  realtime switch_write_time = 0.0;
  bit switch_expect_resume = 1'b0;
  bit first_after_switch = 1'b0;
  bit [3:0] expected_word[$];
  bit expected_first[$];
  longint expected_block[$];
  bit expected_event[$];
  bit expected_trigger[$];
  longint last_output_block = -1;
  longint output_events = 0;
  longint output_triggers = 0;
  longint last_restart_block = -1;
  longint words_checked = 0;
  longint blocks_taken = 0;
  longint last_valid_edge = -1;
  int gap_limit = 64;
  int worst_gap = 0;
  int switches_checked = 0;

  function automatic void clear_block_records();
    expected_block.delete();
    expected_event.delete();
    expected_trigger.delete();
  endfunction

  function automatic void model_words(output bit [63:0] words[MaxBands], input int word_rate);
    for (int b = 0; b < MaxBands; b++) begin
      if (b < NumBands) words[b] = table_word[b][word_rate][reg_carrier[b][8 * word_rate +: 8]];
      else words[b] = '0;
    end
  endfunction

  // Switch the model
  function automatic void apply_switch();
    bit [63:0] words[MaxBands];
    bit resumed;
    model.save(rate, switch_old_plan);
    model_words(words, switch_target);
    model.configure(reg_gain, model.dither, reg_band_enable, reg_r2, words);
    resumed = model.restore(switch_target, switch_new_plan);
    if (resumed != (switch_expect_resume ^ broken("bench"))) begin
      fail("bench", $sformatf("the model %s, the bench expected otherwise", resumed ? "resumes" : "starts cold"));
    end
    note($sformatf("loop restarts at rate %s, %s", switch_target ? "B" : "A", resumed ? "resumed from the slot" : "cold"));
    rate = switch_target;
    switch_applied = 1'b1;
  endfunction

  // Blocks offered across a core reset
  bit offer_in_reset = 1'b0;
  bit offer_after_reset = 1'b0;
  bit offer_waiting = 1'b0;
  bit [63:0] offered_block;
  int offers_taken = 0;
  bit sample_port_reported = 1'b0;

  // Sample port: drive at the falling edge, the block is taken at the next rising edge
  always @(negedge clk_smp_out) begin : sample_port
    bit [3:0] word;
    longint events_before;
    longint restarts_before;
    longint trigger_before;
    smp_valid = source_on;
    smp_data = source_on ? source_block(source_index) : {random_word(), random_word()};
    if (source_on && quiet_source && model_check && !offer_waiting) begin
      if (spike_block >= 0 && model.index == spike_block) smp_data = FullScaleBlock;
      else if (!(loud_after_spike && spike_block >= 0 && model.index > spike_block)) smp_data = '0;
    end

    // Check that no block is taken while the loop is in reset or idle
    if (smp_valid && smp_ready !== 1'b0 && !sample_port_reported
        && (loop_phase inside {LoopReset, LoopIdle} || (broken("reset_sample") && loop_phase == LoopStarting))) begin
      fail("reset_sample", $sformatf("smp_ready is %b with a block offered and the loop %s", smp_ready,
                                     loop_phase == LoopReset ? "in reset" : "idle"));
      sample_port_reported = 1'b1;
    end
    if (source_on && core_in_reset) begin
      offered_block = smp_data;
      offer_in_reset = 1'b1;
      offer_waiting = 1'b1;
    end else if (source_on && offer_waiting && !offer_after_reset) begin
      offer_after_reset = 1'b1;
      if (smp_data !== offered_block) fail("reset_sample", "the block offered in the reset was not held after it");
    end

    if (model_check) begin
      case (loop_phase)
        LoopStarting: begin
          if (smp_ready === 1'b1) loop_phase = LoopRunning;
        end
        LoopRunning: begin
          if (smp_ready !== 1'b1 || (broken("loop") && blocks_taken == 50)) fail("loop", "smp_ready fell while the loop runs");
        end
        LoopSwitching: begin
          if (smp_ready !== 1'b1) begin
            if (!switch_stopped) begin
              switch_last_block = model.index - 1;
              switch_last_restart = last_restart_block;
            end
            switch_stopped = 1'b1;
          end else if (switch_stopped && !switch_applied) begin
            apply_switch();
            first_after_switch = 1'b1;
            loop_phase = LoopRunning;
          end
        end
        LoopStopping: begin
          if (smp_ready !== 1'b1) loop_phase = LoopIdle;
        end
        default: begin
        end
      endcase
      if (smp_ready === 1'b1 && loop_phase inside {LoopRunning, LoopSwitching, LoopStopping}) begin
        if (offer_waiting) begin
          if (smp_data !== offered_block || !smp_valid) begin
            fail("reset_sample", "the first block taken after the reset is not the one offered in it");
          end
          offer_waiting = 1'b0;
          offers_taken++;
        end
        if (model.index == ylimit_block) model.ylimit = ylimit_next;
        events_before = model.event_blocks;
        restarts_before = model.restart_count;
        trigger_before = model.last_trigger;
        word = model.process_block(smp_valid, smp_data);
        if (model.restart_count != restarts_before) last_restart_block = model.index - 1;
        expected_word.push_back(word);
        expected_first.push_back(first_after_switch);
        expected_block.push_back(model.index - 1);
        expected_event.push_back(model.event_blocks != events_before);
        expected_trigger.push_back(model.last_trigger != trigger_before);
        first_after_switch = 1'b0;
        blocks_taken++;
        if (smp_valid) source_index++;
      end
    end
  end

  // Check serializer words in order
  always @(negedge clk_ser_out) begin : serializer_port
    if (model_check) begin
      if ($isunknown(ser_valid)) fail("unknown", "ser_valid is unknown");
      if (ser_valid === 1'b1) begin
        if (expected_word.size() == 0) begin
          fail("model", $sformatf("ser_data %b with no block in the loop", ser_data));
        end else begin
          bit [3:0] word;
          bit first;
          word = expected_word.pop_front();
          first = expected_first.pop_front();
          last_output_block = expected_block.pop_front();
          if (expected_event.pop_front()) output_events++;
          if (expected_trigger.pop_front()) output_triggers++;
          if (broken("model") && words_checked == 300) word = ~word;
          if (ser_data !== word) begin
            fail("model", $sformatf("word %0d: ser_data %b, model %b", words_checked, ser_data, word));
          end
          if (first && last_valid_edge >= 0) begin
            int gap;
            gap = int'(ser_edges - last_valid_edge);
            note($sformatf("valid output again %0d core clocks after the last word at the old rate, %0.3f ns after the SWITCH write was taken",
                           gap, ser_rise_time - switch_write_time));
            if (gap > worst_gap) worst_gap = gap;
            if (gap > gap_limit) fail("gap", $sformatf("switch gap of %0d core clocks, limit %0d", gap, gap_limit));
            switches_checked++;
          end
          words_checked++;
        end
        last_valid_edge = ser_edges;
      end
    end
  end

  // Observation bus check
  // The output after rising edge e of clk_fab is the word taken at edge e-1.
  // Around a reset, with F and R the edges before fab_rst_n falls and rises, the output may still carry
  // its word after edges F+1 and F+2, must be low from edge F+3 through edge R+3, and carries the word
  // taken at edge R+3 after edge R+4.
  bit obs_on = 1'b1;
  bit obs_check = 1'b0;
  longint obs_check_from = 0;
  int fab_resets = 0;
  int obs_first_words = 0;
  bit obs_valid_history[4];
  logic [511:0] obs_data_history[4];
  longint obs_words = 0;
  longint fab_edges = 0;
  longint fab_fall_edge = -100;
  longint fab_rise_edge = -100;

  realtime fab_rise_time = 0.0;

  always @(posedge clk_fab) begin
    fab_edges++;
    fab_rise_time = $realtime;
  end

  always @(negedge clk_fab) begin : observation_port
    longint e;
    bit quiet;
    bit loose;
    bit word_valid;
    logic [511:0] word_data;
    e = fab_edges;
    word_valid = obs_valid_history[(e + 3) % 4];
    word_data = obs_data_history[(e + 3) % 4];
    quiet = e >= fab_fall_edge + 3 && (fab_rst_n === 1'b0 || e <= fab_rise_edge + (broken("obs") ? 6 : 3));
    loose = e >= fab_fall_edge + 1 && e <= fab_fall_edge + 2;
    if (obs_check && e >= obs_check_from) begin
      if ($isunknown(obs_out_valid)) fail("unknown", "obs_out_valid is unknown");
      if (quiet && obs_out_valid !== 1'b0) begin
        fail("obs", $sformatf("obs_out_valid is high after clk_fab edge %0d, in or right after fab_rst_n (edges %0d to %0d)",
                              e, fab_fall_edge, fab_rise_edge));
      end else if (!quiet && !loose && obs_out_valid !== word_valid) begin
        fail("obs", $sformatf("obs_out_valid %b after clk_fab edge %0d, expected %b", obs_out_valid, e, word_valid));
      end
      if (obs_out_valid === 1'b1 && !quiet) begin
        if (!word_valid) fail("obs", "obs_out_valid for an invalid input word");
        else if (obs_out_data !== word_data) fail("obs", "obs_out_data is not the word taken two edges before");
        else obs_words++;
      end

      // The word presented at edge R+3 is the first to pass, and it is always valid
      if (e == fab_rise_edge + 4 && fab_rise_edge >= fab_fall_edge) begin
        if (obs_out_valid !== 1'b1 || obs_out_data !== word_data) begin
          fail("obs_first", $sformatf("obs_out_valid %b after clk_fab edge %0d: the valid word presented at edge %0d, the third after fab_rst_n rose, did not pass%s",
                                      obs_out_valid, e, e - 1, obs_out_valid === 1'b1 ? " with its data" : ""));
        end else begin
          obs_first_words++;
        end
      end
    end

    // Drive the word for edge e+1
    // Every word from the fall of fab_rst_n through edge R+4 is valid, so that the words that must be dropped
    // and the first word that must pass are all valid ones.
    obs_in_valid = obs_on && random_below(4) != 0;
    if (obs_on && (fab_rst_n === 1'b0 || (fab_rise_edge >= fab_fall_edge && e + 1 <= fab_rise_edge + 4))) begin
      obs_in_valid = !(broken("obs_first") && e + 1 == fab_rise_edge + 3);
    end
    for (int i = 0; i < 16; i++) obs_in_data[32 * i +: 32] = random_word();
    obs_valid_history[(e + 1) % 4] = obs_in_valid;
    obs_data_history[(e + 1) % 4] = obs_in_data;
  end

  // Loop control
  task automatic start_loop();
    bit [63:0] words[MaxBands];
    expected_word.delete();
    expected_first.delete();
    clear_block_records();
    model_words(words, rate);
    model.start(reg_gain, 1'b1, reg_band_enable, reg_r2, words);
    last_output_block = -1;
    output_events = 0;
    output_triggers = 0;
    last_restart_block = -1;
    source_on = 1'b1;
    model_check = 1'b1;
    loop_phase = LoopStarting;
    reg_write(AddrCtrl, 32'h3);
    reg_ctrl = 3'b011;
    while (loop_phase == LoopStarting) begin
      ctl_point();
      if ($realtime - write_taken_time > 3000.0) begin
        fail("loop", "smp_ready did not rise after CTRL.RUN");
        return;
      end
    end
  endtask

  task automatic stop_loop();
    loop_phase = LoopStopping;
    reg_write(AddrCtrl, 32'h2);
    reg_ctrl = 3'b010;
    while (loop_phase != LoopIdle) begin
      ctl_point();
      if ($realtime - write_taken_time > 400.0) begin
        fail("loop", "smp_ready did not fall after CTRL.RUN was cleared");
        return;
      end
    end
    // Drop the blocks in flight, since ser_valid falls with smp_ready at the next block.
    repeat (16) @(negedge clk_smp_out);
    if (expected_word.size() > 10) fail("model", $sformatf("%0d words never came out", expected_word.size()));
    expected_word.delete();
    expected_first.delete();
    clear_block_records();
  endtask

  task automatic wait_blocks(input longint count);
    longint target;
    target = blocks_taken + count;
    while (blocks_taken < target) @(negedge clk_smp_out);
  endtask

  // Start a rate switch
  task automatic start_switch(input int target, input bit expect_resume, input bit wait_response = 1'b1);
    logic [1:0] response;
    switch_target = target;
    switch_old_plan = reg_plan[4 * rate +: 4];
    switch_new_plan = reg_plan[4 * target +: 4];
    switch_expect_resume = expect_resume;
    switch_stopped = 1'b0;
    switch_applied = 1'b0;
    if (loop_phase == LoopRunning) loop_phase = LoopSwitching;
    note($sformatf("switch to rate %s", target ? "B" : "A"));
    if (wait_response) reg_write(AddrSwitch, 32'(target));
    else axi_write(AddrSwitch, 32'(target), 1'b0, response);
    switch_write_time = write_taken_time;
  endtask

  task automatic wait_switch(input real limit, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(AddrStatus, status);
      if (status[StatusSwitchBusy] === 1'b0 && (loop_phase != LoopSwitching)) break;
      if ($realtime - start > limit) begin
        fail("switch", $sformatf("%s: the switch did not end within %0.0f ns", what, limit));
        return;
      end
    end
    if (loop_phase == LoopIdle || !model_check) rate = switch_target;
    if (status[StatusRate] !== (1'(rate) ^ broken("switch"))) begin
      fail("switch", $sformatf("%s: STATUS.RATE %b, expected %b", what, status[StatusRate], 1'(rate) ^ broken("switch")));
    end
  endtask

  // Check a snapshot slot
  task automatic check_slot(input int slot_rate, input int plan, input string what);
    bit [1023:0] vector;
    logic [31:0] data;
    for (int word = 0; word < 4; word++) begin
      for (int lane = 0; lane < 8; lane++) begin
        reg_read(16'(32'hC000 + 32'h800 * slot_rate + 32 * (4 * plan + word) + 4 * lane), data);
        vector[256 * word + 32 * lane +: 32] = data;
      end
    end
    if (broken("slot")) vector[900] = ~vector[900];
    if (vector !== model.slot_data[slot_rate][plan]) begin
      for (int w = 0; w < 32; w++) begin
        if (vector[32 * w +: 32] !== model.slot_data[slot_rate][plan][32 * w +: 32]) begin
          fail("slot", $sformatf("%s: snapshot rate %0d plan %0d bits %0d+: %h, model %h", what, slot_rate, plan,
                                 32 * w, vector[32 * w +: 32], model.slot_data[slot_rate][plan][32 * w +: 32]));
        end
      end
    end else begin
      note($sformatf("%s: snapshot rate %s plan %0d equals the model's", what, slot_rate ? "B" : "A", plan));
    end
  endtask

  // Keep the fall of core_rst_n off the rising edges of the source clocks
  // In the time step of a clk_core edge the order of events decides whether the block takes the fall at that
  // edge, and Verilator and the four-state simulator order them differently. The fall waits 2 ps past such an
  // edge, so that the edge count of the ports check is the same in both.
  task automatic clear_of_core_edge();
    while (($realtime - rise_a_time < 0.0015 && rise_a_time - $realtime < 0.0015)
           || ($realtime - rise_b_time < 0.0015 && rise_b_time - $realtime < 0.0015)) #0.002;
  endtask

  // Resets at the ports
  // Lower core_rst_n after the block's registers have sampled it in this time step, so that the edge count
  // of the ports check is exact
  task automatic assert_core_reset();
    if ($realtime > 0.0) clear_of_core_edge();
    core_rst_n <= 1'b0;
    core_fall = $realtime;
    core_edges_at_fall = core_edges;
    core_reset_edges = 0;
    core_reset_at_start = !core_was_reset;
    ctl_edge_at_slave_reset = -1;
    core_in_reset = 1'b1;
    reset_act_time = -1.0;
    reset_edge_reported = 1'b0;
    reset_ports_reported = '0;
    offer_in_reset = 1'b0;
    offer_after_reset = 1'b0;
    offer_waiting = 1'b0;
    sample_port_reported = 1'b0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_rise = $realtime;
    core_in_reset = 1'b0;
    core_was_reset = 1'b1;
    ctl_edges_at_core_rise = ctl_edges;

    // Keep the open transfers, which a core reset alone answers, and count one more for the negative run
    if (broken("lost")) writes_open++;
  endtask

  task automatic assert_axi_reset();
    axi_aresetn = broken("axi_reset_ports");
    axi_in_reset = 1'b1;
    ctl_edges_at_axi_fall = ctl_edges;
    ctl_clean_at_axi_fall = ctl_clean_edges;
    axi_ports_reported = 1'b0;
  endtask

  task automatic release_axi_reset();
    axi_aresetn = 1'b1;
    axi_in_reset = 1'b0;
    ctl_clean_at_axi_rise = ctl_clean_edges;
    channels_known = 1'b1;
    drop_open_transfers();
  endtask

  // The first fab_rst_n also starts the observation checks, from the first edge at which the bus must be quiet
  task automatic assert_fab_reset();
    fab_rst_n = 1'b0;
    fab_fall_edge = fab_edges;
    if (!obs_check) begin
      obs_check = 1'b1;
      obs_check_from = fab_fall_edge + 3;
    end
  endtask

  task automatic release_fab_reset();
    fab_rst_n = 1'b1;
    fab_rise_edge = fab_edges;
    fab_resets++;
  endtask

  // Report a reset that was not held at its minimum length, and keep the range of lengths
  real held_shortest[string];
  real held_longest[string];

  function automatic void check_length(string name, real length, real minimum, int edges, int cycles,
                                       bit judge_time);
    if (!held_shortest.exists(name) || length < held_shortest[name]) held_shortest[name] = length;
    if (!held_longest.exists(name) || length > held_longest[name]) held_longest[name] = length;
    if (edges != cycles) begin
      fail("reset_length", $sformatf("%s was sampled low by %0d rising edges of its clock, not %0d (%0.3f ns)", name,
                                     edges, cycles, length));
    end else if (judge_time && (length < minimum - 0.002 || length > minimum + 0.002)) begin
      fail("reset_length", $sformatf("%s was held %0.3f ns, not its minimum of %0.3f ns", name, length, minimum));
    end
  endfunction

  // Hold core_rst_n for its length
  // The source offers a block from two core clocks before the release on, and holds it until the loop takes
  // it, so that a block waits at the port in the last cycle of the reset and in every cycle after it.
  int core_resets = 0;

  task automatic hold_core_reset();
    realtime fall;
    real offer_ahead;
    fall = $realtime;
    offer_ahead = core_reset_length > 8.0 * PeriodA ? 2.0 * PeriodA : 0.0;
    #(core_reset_length - offer_ahead);
    source_on = 1'b1;
    #(fall + core_reset_length - $realtime);
    release_core_reset();
    core_resets++;
    check_length("core_rst_n", $realtime - fall, CoreResetMin, 0, 0, 1'b1);
  endtask

  // Hold axi_aresetn for exactly four periods of a running clk_ctl
  // A core reset stops clk_ctl, and the slave counts only the periods that run, so count rising edges of
  // clk_ctl_out and release at the phase of the period in which the reset fell. Without a pause or a core
  // reset, in which the core clock can change its rate, that is exactly four periods.
  task automatic hold_axi_reset();
    realtime fall;
    realtime first_edge;
    realtime last_edge;
    real longest;
    real period;
    real phase;
    real rest;
    longint edges_at_fall;
    longint seen;
    int cycles;
    bit overlapped;
    fall = $realtime;
    overlapped = core_in_reset;
    edges_at_fall = ctl_clean_edges;
    seen = edges_at_fall;
    first_edge = -1.0;
    last_edge = fall;
    longest = 0.0;
    phase = 0.0;
    period = 2.0 * PeriodA;
    if (axi_reset_length >= 0.0) begin
      #(axi_reset_length);
    end else begin
      cycles = AxiResetCycles + int'(broken("reset_length"));
      while (ctl_clean_edges - edges_at_fall < cycles && $realtime - fall < core_reset_length + 200.0) begin
        @(ctl_clean_rise or posedge axi_timeout);
        overlapped |= core_in_reset;
        if (ctl_clean_edges != seen) begin
          seen = ctl_clean_edges;
          if (first_edge < 0.0) first_edge = $realtime;
          else if ($realtime - last_edge > longest) longest = $realtime - last_edge;
          last_edge = $realtime;
        end
      end
      period = 2.0 * core_period_nominal();
      phase = first_edge - fall;
      rest = (phase < period) ? period - phase : period / 2.0;
      if (rest < 0.02) rest = 0.02;
      if (rest > period - 0.02) rest = period - 0.02;
      #(rest);
    end
    release_axi_reset();
    check_length("axi_aresetn", $realtime - fall, AxiResetCycles * period, int'(ctl_clean_edges - edges_at_fall),
                 AxiResetCycles, first_edge >= 0.0 && phase < period && longest < 1.5 * period && !overlapped);
  endtask

  task automatic hold_fab_reset();
    realtime fall;
    longint edges_at_fall;
    fall = $realtime;
    edges_at_fall = fab_edges;
    #(fab_reset_length >= 0.0 ? fab_reset_length : FabResetCycles * PeriodFab);
    release_fab_reset();
    check_length("fab_rst_n", $realtime - fall, FabResetCycles * PeriodFab, int'(fab_edges - edges_at_fall),
                 FabResetCycles, 1'b1);
  endtask

  // Keep a fall of fab_rst_n 20 ps or more from a rising edge of clk_fab, so that the bench and the
  // synchronizer count the same edges
  task automatic clear_of_fab_edge();
    while ($realtime - fab_rise_time < 0.02 || fab_rise_time + PeriodFab - $realtime < 0.02) #0.01;
  endtask

  // Apply a set of resets together, each at its minimum length, starting now
  task automatic apply_reset(input int set);
    if ((set & SetFab) != 0 && $realtime > 0.0) clear_of_fab_edge();
    if ((set & SetCore) != 0) begin
      model_check = 1'b0;
      loop_phase = LoopReset;
      source_on = 1'b0;
      assert_core_reset();
    end
    if ((set & SetAxi) != 0) assert_axi_reset();
    if ((set & SetFab) != 0) assert_fab_reset();
    fork
      if ((set & SetCore) != 0) hold_core_reset();
      if ((set & SetAxi) != 0) hold_axi_reset();
      if ((set & SetFab) != 0) hold_fab_reset();
    join
    if ((set & SetCore) != 0) begin
      reset_mirror();
      model.clear_slots();
      expected_word.delete();
      expected_first.delete();
      clear_block_records();
      loop_phase = LoopIdle;
    end
  endtask

  // Hold core_rst_n low for its length, with the loop model stopped
  task automatic core_reset_pulse(input real length);
    note($sformatf("core reset for %0.3f ns", length));
    model_check = 1'b0;
    loop_phase = LoopReset;
    source_on = 1'b0;
    assert_core_reset();
    #(length);
    release_core_reset();
    reset_mirror();
    model.clear_slots();
    expected_word.delete();
    expected_first.delete();
    clear_block_records();
    loop_phase = LoopIdle;
  endtask

  // Read ID in the first clk_ctl cycle after a reset: accepted only when the slave leaves reset
  task automatic access_after_reset(input string what);
    realtime start;
    longint edge_at_release;
    int number;
    int open_before;
    logic [31:0] data;
    logic [1:0] response;
    start = $realtime;
    edge_at_release = ctl_edges;
    open_before = reads_open;
    axi_arvalid = 1'b1;
    axi_araddr = AddrId;
    axi_rready = 1'b1;
    while (axi_arvalid) begin
      bit is_edge;
      ctl_edge(is_edge);
      if (is_edge && pre_arready === 1'b1) axi_arvalid = 1'b0;
      if ($realtime - start > 200.0) begin
        fail("after_reset", $sformatf("%s: no read was accepted after the reset", what));
        axi_arvalid = 1'b0;
        return;
      end
    end
    if (ctl_edges - edge_at_release > 16) begin
      fail("after_reset", $sformatf("%s: the first read was accepted at clk_ctl edge %0d after the reset", what,
                                     ctl_edges - edge_at_release));
    end
    if (what == "power-up") begin
      note($sformatf("the read waiting from the end of the reset was accepted at clk_ctl edge %0d after it",
                     ctl_edges - edge_at_release));
    end
    number = reads_taken;
    while (reads_answered < number) begin
      ctl_point();
      if ($realtime - start > 300.0) begin
        if (open_before != 0) begin
          fail("lost_response", $sformatf("%s: of %0d reads open from before the reset and the first read after it, one got no response",
                                          what, open_before + 1));
        end else begin
          fail("after_reset", $sformatf("%s: the first read got no data", what));
        end
        reads_answered = reads_taken;
        reads_open = 0;
        return;
      end
    end
    data = read_data_log.exists(number) ? read_data_log[number] : 'x;
    response = read_code_log.exists(number) ? read_code_log[number] : 'x;
    if (response !== 2'b00 || data !== ({24'h434401, 8'(NumBands)} ^ 32'(broken("after_reset")))) begin
      fail("after_reset", $sformatf("%s: ID reads %h with response %b", what, data, response));
    end
    check_answered(what);
  endtask

  // Power-up: the first set of resets at its minimum length from time zero, the others high
  int first_set = SetAll;

  task automatic power_up();
    clock_check = 1'b0;
    if ((first_set & SetCore) == 0) core_rst_n = 1'b1;
    if ((first_set & SetAxi) == 0) axi_aresetn = 1'b1;
    if ((first_set & SetFab) == 0) fab_rst_n = 1'b1;

    // Judge the clock after settling
    // A four-state run judges it only after the reset, since X is expected before.
    fork
      begin
        #(10.0);
        if (!clock_seen_unknown) clock_check = 1'b1;
      end
    join_none
    apply_reset(first_set);
  endtask

  // Access the block in the first cycle after a power-up reset, and check the outputs once the core hold has ended
  task automatic after_power_up(input int set, input string what);
    if ((set & SetCore) != 0) begin
      fork
        access_after_reset(what);
        begin
          if (!outputs_known()) #(20.0 * PeriodB);
          check_known(50.0, {"after the ", what, " reset"});
          if (!outputs_known()) begin
            fail("unknown", "control outputs stay unknown after reset, the run stops");
            finish_run();
          end
        end
      join
    end else if ((set & SetAxi) != 0) begin
      access_after_reset(what);
    end
    if ((set & SetFab) != 0) wait (fab_edges >= fab_rise_edge + 6);
  endtask

  // Bring the block up from power-up and enable the checks
  // A first set other than all three resets acts alone on the random start, and the other resets follow it.
  task automatic bring_up();
    model = new(NumBands);
    if (first_set != SetAll) note($sformatf("power-up with only %s, then the other resets", set_name(first_set)));
    power_up();
    after_power_up(first_set, "power-up");
    if (first_set != SetAll) begin
      apply_reset(SetAll & ~first_set);
      after_power_up(SetAll & ~first_set, $sformatf("power-up after %s", set_name(first_set)));
    end
    clock_check = 1'b1;
    obs_check = 1'b1;
  endtask

  // 1. Clock mux under resets
  task automatic run_clock_mux();
    realtime switch_length;
    real step;
    int offsets;
    int tested;
    tested = 0;
    check_reset_values("power-up");
    check_core_rate(0, "rate", "after power-up");

    // Drive test_mode unknown briefly
    if (broken("clock_x")) begin
      test_mode = 1'bx;
      #2.0;
      test_mode = 1'b0;
    end

    // Measure undisturbed switches
    switch_length = 0.0;
    for (int target = 1; target >= 0; target--) begin
      realtime taken;
      reg_write(AddrIrqEnable, 32'h1 << FlagSwitchDone);
      start_switch(target, 1'b0);
      taken = write_taken_time;
      while (irq !== 1'b1 && $realtime - taken < 200.0) #0.01;
      if (irq !== 1'b1) fail("switch", "no SWITCH_DONE interrupt");
      note($sformatf("switch to rate %s takes %0.3f ns from the write to its interrupt", target ? "B" : "A",
                     $realtime - taken));
      if ($realtime - taken > switch_length) switch_length = $realtime - taken;
      reg_write(AddrIrqStatus, 32'h1 << FlagSwitchDone);
      wait_switch(200.0, "undisturbed switch");
      check_core_rate(target, "rate", "after an undisturbed switch");
    end

    // Sweep the reset over switches
    step = PeriodB / 4.0;
    offsets = $rtoi((switch_length + 4.0) / step) + 1;
    if (trials > 0 && trials < offsets) offsets = trials;
    note($sformatf("%0d reset offsets in each direction, %0.3f ns apart", offsets, step));
    for (int i = 0; i < offsets; i++) begin
      for (int direction = 0; direction < 2; direction++) begin
        real offset;
        int target;
        target = 1 - direction;
        if (direction == 1) begin
          start_switch(1, 1'b0);
          wait_switch(200.0, "switch before a B to A trial");
        end
        step_a = random_real(PeriodA);
        step_b = random_real(PeriodB);
        repeat (2) @(negedge clk_smp_out);
        offset = step * i + random_real(step);
        fork
          start_switch(target, 1'b0, 1'b0);
          begin
            wait (axi_awvalid === 1'b1 || axi_wvalid === 1'b1);
            wait (axi_awvalid === 1'b0 && axi_wvalid === 1'b0);
            #(offset);
            core_reset_pulse(core_reset_length);
          end
        join
        access_after_reset($sformatf("reset %0.3f ns into a switch to rate %s", offset, target ? "B" : "A"));
        check_known(2.0, "after a reset inside a switch");
        reg_check(AddrStatus, 32'h0, "reset_values", "STATUS after a reset inside a switch");
        check_core_rate(0, "rate", $sformatf("reset %0.3f ns into a switch to rate %s", offset, target ? "B" : "A"));
        tested++;
      end
    end

    // Reset at rate B, random phases
    for (int i = 0; i < 8; i++) begin
      start_switch(1, 1'b0);
      wait_switch(200.0, "switch to rate B");
      step_b = random_real(PeriodB);
      repeat (3 + random_below(5)) @(negedge clk_smp_out);
      #(random_real(PeriodB));
      core_reset_pulse(core_reset_length);
      access_after_reset("reset at rate B");
      check_known(2.0, "after a reset at rate B");
      check_core_rate(0, "rate", "after a reset at rate B");
      tested++;
    end

    // Repeat with the loop running. The clock changes after the loop stops and saves, so step the
    // reset one core clock at a time from the fall of smp_ready through the restart, and take a few
    // random points of the preparation before it.
    load_tables();
    for (int i = 0; i < (trials > 0 ? trials + 2 : 44); i++) begin
      int stop_offset;
      stop_offset = i - 4;
      write_carriers();
      write_plan(1, 2);
      start_loop();
      wait_blocks(20);
      fork
        start_switch(1, 1'b0, 1'b0);
        begin
          wait (axi_awvalid === 1'b1 || axi_wvalid === 1'b1);
          wait (axi_awvalid === 1'b0 && axi_wvalid === 1'b0);
          if (stop_offset < 0) begin
            #(random_real(400.0));
          end else begin
            wait (smp_ready !== 1'b1);
            repeat (stop_offset) @(posedge clk_smp_out);
            #(random_real(PeriodA));
          end
          core_reset_pulse(core_reset_length);
        end
      join
      access_after_reset("reset inside a switch with the loop running");
      check_known(2.0, "after a reset inside a switch with the loop running");
      check_core_rate(0, "rate", stop_offset < 0 ? "reset in the preparation of a switch"
                                                 : $sformatf("reset %0d core clocks after smp_ready fell for a switch", stop_offset));
      tested++;
    end

    note($sformatf("%0d resets inside or after switches, narrowest clk_core high phase %0d ps, low phase %0d ps, clk_ctl_out phase %0d ps, longest pause %0.3f ns",
                   tested, shortest_high_ps, shortest_low_ps, shortest_ctl_ps, longest_gap));
  endtask

  // 2. Rate switch under workload
  task automatic run_switch();
    logic [31:0] data;
    logic [31:0] fill;
    check_reset_values("power-up");

    // Read the stale rate B slot
    fill = '0;
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(16'(32'hC000 + 32'h800 + 32 * 4 * 2 + 4 * lane), data);
      fill |= data;
    end
    note($sformatf("rate B slot 2 holds %s before any save", fill != 0 ? "nonzero data" : "zeros in its first word"));
    load_tables();
    write_carriers();
    write_plan(5, 2);
    gap_limit = broken("gap") ? 4 : 64;

    note("switch to the running rate while idle");
    reg_write(AddrSwitch, 32'h0);
    repeat (10) ctl_point();
    reg_check_bit(AddrStatus, StatusSameRate, broken("same_rate") ? 1'b0 : 1'b1, "same_rate", "STATUS.SAME_RATE while idle");
    reg_check_bit(AddrStatus, StatusSwitchBusy, 1'b0, "same_rate", "STATUS.SWITCH_BUSY after a switch to the same rate");

    start_loop();
    wait_blocks(100);

    note("switch to the running rate under the workload");
    reg_write(AddrIrqEnable, 32'h1 << FlagSwitchDone);
    reg_irq_enable = 5'h1 << FlagSwitchDone;
    reg_write(AddrSwitch, 32'h0);
    repeat (10) ctl_point();
    reg_check_bit(AddrStatus, StatusSameRate, 1'b1, "same_rate", "STATUS.SAME_RATE while running");
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b0, "same_rate", "IRQ_STATUS.SWITCH_DONE after a switch to the same rate");
    if (irq !== 1'b0) fail("same_rate", "irq after a switch to the same rate");
    check_core_rate(0, "same_rate", "after a switch to the same rate");
    wait_blocks(60);

    note("A to B, first entry at rate B: the slot is not valid and the loop starts cold");
    start_switch(1, 1'b0);
    reg_check_bit(AddrStatus, StatusSameRate, 1'b0, "same_rate", "STATUS.SAME_RATE after a switch to the other rate");
    wait_switch(3000.0, "A to B");
    reg_check(AddrSlotValid, 32'h1 << 5, "slot", "SLOT_VALID after A to B");
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b1, "switch", "IRQ_STATUS.SWITCH_DONE after A to B");
    reg_write(AddrIrqStatus, 32'h1 << FlagSwitchDone);
    check_core_rate(1, "rate", "after A to B");
    wait_blocks(120);
    check_slot(0, 5, "after A to B");

    note("B to A, resume at rate A");
    start_switch(0, 1'b1);
    wait_switch(3000.0, "B to A");
    reg_check(AddrSlotValid, 32'h1 << 5 | 32'h1 << (16 + 2), "slot", "SLOT_VALID after B to A");
    check_core_rate(0, "rate", "after B to A");
    wait_blocks(120);
    check_slot(1, 2, "after B to A");

    note("A to B again, resume at rate B");
    start_switch(1, 1'b1);
    wait_switch(3000.0, "A to B again");
    check_core_rate(1, "rate", "after A to B again");
    wait_blocks(120);
    check_slot(0, 5, "after A to B again");

    note("B to A again, resume at rate A");
    start_switch(0, 1'b1);
    wait_switch(3000.0, "B to A again");
    wait_blocks(120);
    if (switches_checked < 4) fail("gap", $sformatf("only %0d of 4 switches gave output to check", switches_checked));

    // Reset at each save clock
    for (int offset = 0; offset < (trials > 0 ? trials : 20); offset++) begin
      note($sformatf("core reset %0d core clocks after the loop stops for a switch", offset));
      start_switch(1, 1'b0);
      while (!switch_stopped) @(negedge clk_smp_out);
      repeat (offset) @(negedge clk_smp_out);
      #(random_real(PeriodA));
      core_reset_pulse(core_reset_length);
      access_after_reset("core reset during a save");
      reg_check(AddrSlotValid, 32'h0, "slot", "SLOT_VALID after a core reset during a save");
      reg_check(AddrStatus, 32'h0, "reset_values", "STATUS after a core reset during a save");
      check_core_rate(0, "rate", "after a core reset during a save");
      write_carriers();
      write_plan(5, 2);
      start_loop();
      wait_blocks(20);
    end

    note("after the resets every slot is invalid: A to B starts cold, B to A resumes the slot that it saved");
    start_switch(1, 1'b0);
    wait_switch(3000.0, "A to B after the resets");
    wait_blocks(60);
    start_switch(0, 1'b1);
    wait_switch(3000.0, "B to A after the resets");
    wait_blocks(60);
    stop_loop();
    note($sformatf("%0d switches with output checked, longest gap %0d core clocks, %0d words equal the model, narrowest clk_core high %0d ps, low %0d ps",
                   switches_checked, worst_gap, words_checked, shortest_high_ps, shortest_low_ps));
  endtask

  // 3. Resets at their minimum length
  function automatic string set_name(int set);
    case (set)
      SetCore: return "core_rst_n";
      SetAxi: return "axi_aresetn";
      SetFab: return "fab_rst_n";
      SetCore | SetAxi: return "core_rst_n and axi_aresetn";
      SetCore | SetFab: return "core_rst_n and fab_rst_n";
      SetAxi | SetFab: return "axi_aresetn and fab_rst_n";
      default: return "all resets";
    endcase
  endfunction

  function automatic int set_code(string name);
    case (name)
      "core": return SetCore;
      "axi": return SetAxi;
      "fab": return SetFab;
      "core_axi": return SetCore | SetAxi;
      "core_fab": return SetCore | SetFab;
      "axi_fab": return SetAxi | SetFab;
      "all": return SetAll;
      default: return 0;
    endcase
  endfunction

  function automatic string transfer_name(int transfer);
    return transfer == 0 ? "coefficient read" : transfer == 1 ? "snapshot read" : "coefficient write";
  endfunction

  int first_cycle_reads = 0;
  int first_cycle_taken = 0;
  int trials_made = 0;
  int trials_inside = 0;
  bit trial_made[8][3][64];

  // One reset trial in mid-traffic: a transfer between clocks is open, the reset falls at an offset
  // in core clocks from the transfer's address, and an access waits in the first cycle of the reset
  task automatic reset_trial(input int set, input int offset, input int transfer);
    bit [63:0] old_word;
    bit [63:0] after;
    bit [63:0] written;
    logic [31:0] snapshot_old;
    logic [15:0] snapshot_address;
    int band;
    int word;
    string what;
    logic [1:0] response;
    longint address_edge;
    longint write_edge;
    int read_number;
    int responses_at_address;
    bit has_core;
    bit has_axi;
    bit has_fab;
    has_core = (set & SetCore) != 0;
    has_axi = (set & SetAxi) != 0;
    has_fab = (set & SetFab) != 0;
    band = random_below(NumBands);
    word = 128 + random_below(64);
    old_word = table_word[band][0][word];
    written = {random_word(), random_word()};
    snapshot_address = 16'(32'hC000 + 32'h800 * random_below(2) + 32 * random_below(64) + 4 * random_below(8));
    what = $sformatf("%s %0d core clocks into a %s", set_name(set), offset, transfer_name(transfer));
    if (transfer == 1) reg_read(snapshot_address, snapshot_old);

    // Open the transfer, and let the reset fall 20 to 280 ps after the core clock edge of its offset
    fork
      begin
        if (transfer == 2) begin
          reg_write(coefficient_address(band, 0, word, 0), written[31:0]);
          axi_write(coefficient_address(band, 0, word, 1), written[63:32], 1'b0, response);
          write_edge = write_taken_edge;
        end else begin
          ctl_point();
          axi_arvalid = 1'b1;
          axi_araddr = transfer == 1 ? snapshot_address : coefficient_address(band, 0, word, offset % 2);
          axi_rready = 1'b1;
          do @(posedge clk_ctl_out); while (pre_arready !== 1'b1);
          #0.001;
          axi_arvalid = 1'b0;
          read_number = reads_taken;
        end
      end
      begin
        wait (axi_arvalid === 1'b1 || (axi_awvalid === 1'b1 && axi_awaddr[2] === 1'b1));
        wait (axi_arvalid === 1'b0 && axi_awvalid === 1'b0 && axi_wvalid === 1'b0);
        address_edge = core_edges;
        responses_at_address = responses_seen;
        repeat (offset) @(posedge clk_smp_out);
        #(0.02 + random_real(0.26));
      end
    join

    // Record the offset at which the reset falls, and whether the transfer's response is still to come
    if (core_edges - address_edge != offset) begin
      fail("sweep", $sformatf("%s: the reset fell %0d core clocks after the address", what, core_edges - address_edge));
    end
    trial_made[set][transfer][offset] = 1'b1;
    trials_made++;
    if (responses_seen == responses_at_address) trials_inside++;

    // Present a read in the first clk_ctl cycle of the reset
    // A master in reset withdraws its request, so the read is withdrawn after one edge in an AXI reset. In a
    // core reset alone the master keeps it until the slave takes it, and the read returns GAIN as it was at
    // the read's decode: the old value when taken by R1, the reset value after the reset.
    fork
      apply_reset(set);
      if (!has_core && !has_axi) begin
        logic [31:0] data;
        while (reads_open != 0 || writes_open != 0) ctl_point();
        axi_read(AddrGain, data, response);
        if (response !== 2'b00 || data !== {16'h0, reg_gain}) begin
          fail("after_reset", $sformatf("%s: GAIN read in the reset reads %h, response %b", what, data, response));
        end
      end else if (!has_axi) begin
        bit [15:0] gain_before;
        bit taken_in_reset;
        int number;
        realtime start;
        gain_before = reg_gain;
        start = $realtime;
        @(negedge clk_smp_out);
        if (!axi_arvalid && reads_open == 0) begin
          axi_arvalid = 1'b1;
          axi_araddr = AddrGain;
          axi_rready = 1'b1;
          first_cycle_reads++;
          while (axi_arvalid) begin
            bit is_edge;
            ctl_edge(is_edge);
            if (is_edge && pre_arready === 1'b1) begin
              axi_arvalid = 1'b0;
              taken_in_reset = core_in_reset;
            end
            if ($realtime - start > core_reset_length + 200.0) begin
              fail("after_reset", $sformatf("%s: the read presented in the reset was never accepted", what));
              axi_arvalid = 1'b0;
              taken_in_reset = 1'b0;
            end
          end
          if (taken_in_reset) first_cycle_taken++;
          number = reads_taken;
          while (reads_answered < number && $realtime - start < core_reset_length + 400.0) ctl_point();
          if (reads_answered < number) begin
            fail("lost_response", $sformatf("%s: the read presented in the reset and taken %s it got no response", what,
                                            taken_in_reset ? "in" : "after"));
            reads_answered = reads_taken;
            reads_open = 0;
          end else if (!read_data_log.exists(number) || read_code_log[number] !== 2'b00
              || read_data_log[number] !== {16'h0, taken_in_reset ? gain_before : 16'h8000}) begin
            fail("after_reset", $sformatf("%s: GAIN read presented in the reset and taken %s it reads %h, response %b, expected %h",
                                          what, taken_in_reset ? "in" : "after",
                                          read_data_log.exists(number) ? read_data_log[number] : 32'hx,
                                          read_code_log.exists(number) ? read_code_log[number] : 2'bxx,
                                          taken_in_reset ? gain_before : 16'h8000));
          end
        end
      end else begin
        @(negedge clk_smp_out);
        if (!axi_arvalid && reads_open == 0) begin
          axi_arvalid = 1'b1;
          axi_araddr = AddrGain;
          axi_rready = 1'b1;
          first_cycle_reads++;
          @(posedge clk_ctl_out or posedge axi_timeout);
          #0.001;
          if (reads_open != 0) first_cycle_taken++;
          axi_arvalid = 1'b0;
        end
      end
    join
    axi_rready = 1'b1;

    // Access in the first cycle after the reset
    if (has_core) begin
      access_after_reset(what);
      check_known(2.0, {"after ", what});
      check_reset_values(what);
    end else if (has_axi) begin
      logic [31:0] data;
      axi_read(AddrGain, data, response);
      if (response !== 2'b00 || data !== {16'h0, reg_gain}) begin
        fail("after_reset", $sformatf("%s: GAIN in the first access after the reset reads %h, response %b", what,
                                       data, response));
      end
      check_control_registers(what);
    end else begin
      logic [31:0] data;
      axi_read(AddrGain, data, response);
      if (response !== 2'b00 || data !== {16'h0, reg_gain}) begin
        fail("after_reset", $sformatf("%s: GAIN after the reset reads %h, response %b", what, data, response));
      end
      repeat (8) @(negedge clk_fab);
    end
    if (has_fab) wait (fab_edges >= fab_rise_edge + 6);

    // Check the data of the read that the reset met
    // The read returns its word, or zero with OKAY when the response comes from R1 of a core reset alone on.
    if (transfer != 2 && !has_axi) begin
      logic [31:0] expected;
      expected = transfer == 1 ? snapshot_old : (offset % 2 ? old_word[63:32] : old_word[31:0]);
      if (!read_data_log.exists(read_number) || read_code_log[read_number] !== 2'b00
          || (read_data_log[read_number] !== expected
              && !(has_core && read_data_log[read_number] === 32'h0 && read_edge_log[read_number] >= ctl_edge_at_slave_reset))) begin
        fail("memory", $sformatf("%s: the read that the reset met returned %h with response %b, expected %h%s", what,
                                 read_data_log.exists(read_number) ? read_data_log[read_number] : 32'hx,
                                 read_code_log.exists(read_number) ? read_code_log[read_number] : 2'bxx, expected,
                                 has_core ? ", or zero from R1 on" : ""));
      end
    end

    // The snapshot word is unchanged
    if (transfer == 1) begin
      logic [31:0] snapshot_new;
      reg_read(snapshot_address, snapshot_new);
      if (snapshot_new !== snapshot_old) begin
        fail("memory", $sformatf("%s: snapshot word at %h reads %h, before the reset %h", what, snapshot_address,
                                 snapshot_new, snapshot_old));
      end
    end

    // Check the coefficient word
    coefficient_read(band, 0, word, after);
    if (broken("memory")) after = ~after;
    if (transfer == 2 && has_core && !has_axi) begin
      bit [63:0] expected;
      expected = (ctl_edge_at_slave_reset >= 0 && ctl_edge_at_slave_reset - write_edge <= 1) ? old_word : written;
      if (after !== expected) begin
        fail("memory", $sformatf("%s: table word %h, expected the %s word %h (old %h, new %h), the write's handshakes %0d clk_ctl edges before R1",
                                 what, after, expected == old_word ? "old" : "new", expected, old_word, written,
                                 ctl_edge_at_slave_reset - write_edge));
      end
      table_word[band][0][word] = after;
    end else if (transfer == 2) begin
      if (after !== written && after !== old_word) begin
        fail("memory", $sformatf("%s: table word %h, neither the old %h nor the new %h", what, after, old_word, written));
      end
      table_word[band][0][word] = after;
    end else if (after !== old_word) begin
      fail("memory", $sformatf("%s: table word %h, expected %h", what, after, old_word));
    end

    // Restart the loop after a core reset: the block that waited from the reset on is the first it takes
    if (has_core) begin
      write_carriers();
      start_loop();
      wait_blocks(12);
      if (!offer_in_reset || !offer_after_reset || offer_waiting) begin
        fail("reset_sample", $sformatf("%s: a block was%s offered in the last cycle of the reset, was%s offered after it, and was%s taken when the loop started",
                                       what, offer_in_reset ? "" : " not", offer_after_reset ? "" : " not",
                                       offer_waiting ? " not" : ""));
      end
    end else begin
      wait_blocks(8);
      if (loop_phase != LoopRunning) fail("loop", $sformatf("%s disturbed the loop", what));
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int length;
    int span;
    int sets[$];
    string set_text;
    check_reset_values("power-up");

    // Fill the trial words
    load_tables();
    for (int b = 0; b < NumBands; b++) begin
      for (int w = 128; w < 192; w++) coefficient_write(b, 0, w, {random_word(), random_word()});
    end
    reg_write(AddrGain, 32'h7000);
    reg_gain = 16'h7000;
    write_carriers();
    start_loop();
    wait_blocks(30);

    // Measure each transfer from its address to its response, so that the offsets span the longest and four
    // clocks more
    span = 14;
    for (int transfer = 0; transfer < 3; transfer++) begin
      longint first;
      logic [1:0] response;
      ctl_point();
      first = core_edges;
      if (transfer == 0) axi_read(coefficient_address(0, 0, 130, 0), data, response);
      else if (transfer == 1) axi_read(16'hC000, data, response);
      else axi_write(coefficient_address(0, 0, 130, 0), data, 1'b1, response);
      length = int'(core_edges - first);
      note($sformatf("a %s takes %0d core clocks from its address to its response", transfer_name(transfer), length));
      if (length + 4 > span) span = length + 4;
    end
    if (trials > 0) span = trials;

    // Each reset alone, each pair and all three, or the one set that +reset_set names
    if ($value$plusargs("reset_set=%s", set_text)) begin
      sets.push_back(set_code(set_text));
      if (sets[0] == 0) fail("bench", $sformatf("unknown set of resets %s", set_text));
    end else begin
      sets = '{SetCore, SetAxi, SetFab, SetCore | SetAxi, SetCore | SetFab, SetAxi | SetFab, SetAll};
    end

    // Every set in each cycle of each transfer between clocks
    foreach (sets[i]) begin
      note($sformatf("%s at the minimum length, %0d offsets of each transfer", set_name(sets[i]), span));
      for (int transfer = 0; transfer < 3; transfer++) begin
        for (int offset = 0; offset < span; offset++) begin
          if (broken("sweep") && i == 0 && transfer == 2 && offset == span - 1) continue;
          reset_trial(sets[i], offset, transfer);
          if ((sets[i] & SetCore) == 0) begin
            reg_write(AddrGain, 32'h7000 ^ offset);
            reg_gain = 16'(32'h7000 ^ offset);
          end
        end
      end
    end

    // Check that every set met every transfer at every offset
    foreach (sets[i]) begin
      for (int transfer = 0; transfer < 3; transfer++) begin
        for (int offset = 0; offset < span; offset++) begin
          if (!trial_made[sets[i]][transfer][offset]) begin
            fail("sweep", $sformatf("no trial of %s %0d core clocks into a %s", set_name(sets[i]), offset,
                                    transfer_name(transfer)));
          end
        end
      end
    end

    if (obs_words == 0) fail("obs", "no observation word was checked");
    stop_loop();
    check_reset_counts();
    note($sformatf("%0d trials, %0d of them with the transfer's response still to come when the reset fell",
                   trials_made, trials_inside));
    note($sformatf("%0d words equal the model, %0d observation words checked", words_checked, obs_words));
    note($sformatf("%0d reads presented in the first cycle of a core or AXI reset, %0d of them taken before the reset acted",
                   first_cycle_reads, first_cycle_taken));
  endtask

  // Every fab_rst_n let its first valid word pass, and every core reset's waiting block was taken
  task automatic check_reset_counts();
    if (obs_first_words != fab_resets) begin
      fail("obs_first", $sformatf("%0d of %0d observation resets let their first word pass", obs_first_words, fab_resets));
    end
    if (offers_taken != core_resets) begin
      fail("reset_sample", $sformatf("%0d of %0d blocks offered across a core reset were taken when the loop started",
                                     offers_taken, core_resets));
    end
    note($sformatf("%0d core resets, each with a block offered in its last cycle and after it, refused until the loop ran and then taken first; %0d observation resets, each passing its first word",
                   core_resets, fab_resets));
    foreach (held_shortest[name]) begin
      note($sformatf("%s held %0.3f to %0.3f ns", name, held_shortest[name], held_longest[name]));
    end
  endtask

  // Four-state power-up: every control output known after the reset
  task automatic run_powerup();
    check_reset_values("power-up");
    check_core_rate(0, "rate", "after power-up");
    note("start the loop and check the outputs over 40 core clocks");
    load_tables();
    write_carriers();
    start_loop();
    check_known(40.0 * PeriodA, "with the loop running");
    wait_blocks(20);
    stop_loop();
    check_reset_counts();
  endtask

  // Saturation limit that passes a quiet loop and stops one full-scale block
  // The model gives a peak |Y| of 0.37 for the quiet loop and at least 0.97 for the block at either rate.
  localparam bit [23:0] QuietLimit = 24'h01_8000;

  task automatic set_ylimit_stopped(input bit [23:0] limit);
    reg_write(AddrYlimit, 32'(limit));
    reg_ylimit = limit;
    model.ylimit = longint'(limit);
  endtask

  // 5. Restarts due at the last blocks before a rate switch
  // With YLIMIT 0 every block has an event, so the loop restarts every eight blocks. The chain starts at one
  // full-scale block of a quiet loop, and YLIMIT 0 follows within the seven blocks after it, whose events
  // start no restart, so the model may take the new limit at any of them. In the same way the largest YLIMIT
  // follows the restart eight blocks before the last one, so that the last restart falls a chosen distance
  // before the switch's last block K and the loop resumes with no event. Whether the seven blocks after a
  // restart run on into the blocks after a resume is left open, and this keeps the test clear of it.
  localparam bit [23:0] LargestLimit = 24'hFF_FFFF;
  int restart_cases[2][8];

  // One switch from a quiet loop, with the last restart distance blocks before K, or none if negative
  task automatic restart_switch(input int distance, input longint last_block, output longint switch_block);
    int target;
    int old_rate;
    int old_plan;
    longint chain;
    string what;
    target = 1 - rate;
    old_rate = rate;
    old_plan = reg_plan[4 * rate +: 4];

    // Start a quiet loop that has no event
    set_ylimit_stopped(QuietLimit);
    quiet_source = 1'b1;
    loud_after_spike = 1'b1;
    spike_block = -1;
    ylimit_block = -1;
    start_loop();
    wait_blocks(16);
    if (model.event_blocks != 0) fail("bench", "events in the quiet loop");

    // Write SWITCH, then start the chain of restarts 32 blocks before the last one
    start_switch(target, model.slot_valid[target][reg_plan[4 * target +: 4]]);
    switch_block = model.index;
    if (distance >= 0) begin
      chain = switch_block + last_block - distance - 32;
      spike_block = chain;
      ylimit_block = spike_block + 4;
      ylimit_next = 0;
      while (model.index <= spike_block) @(negedge clk_smp_out);
      if (model.first_event_block != spike_block || model.last_trigger != spike_block) begin
        fail("bench", $sformatf("the full-scale block %0d started no restart in the model (first event %0d)",
                                spike_block, model.first_event_block));
      end
      repeat (3) @(negedge clk_smp_out);
      reg_write(AddrYlimit, 32'h0);
      reg_ylimit = 24'h0;

      // End the chain with the restart at K - distance
      ylimit_block = chain + 28;
      ylimit_next = longint'(LargestLimit);
      while (model.index <= chain + 24) @(negedge clk_smp_out);
      if (model.last_trigger != chain + 24) fail("bench", "the chain of restarts broke in the model");
      repeat (3) @(negedge clk_smp_out);
      reg_write(AddrYlimit, 32'(LargestLimit));
      reg_ylimit = LargestLimit;
    end

    // Let the switch save the slot and resume at the other rate
    wait_switch(3000.0, "switch after restarts");
    what = $sformatf("switch to rate %s, K at block %0d", target ? "B" : "A", switch_last_block);
    if (distance >= 0) begin
      what = $sformatf("%s with its last restart at K-%0d", what, switch_last_block - switch_last_restart);
      if (switch_last_block - switch_block != last_block) begin
        fail("bench", $sformatf("%s: K came %0d blocks after the SWITCH write, not %0d", what,
                                switch_last_block - switch_block, last_block));
      end else if (switch_last_restart != switch_last_block - distance) begin
        fail("bench", $sformatf("%s: the model's last restart is at block %0d, not K-%0d", what, switch_last_restart, distance));
      end else begin
        restart_cases[old_rate][distance]++;
      end
    end
    note(what);
    wait_blocks(40);
    check_slot(old_rate, old_plan, what);
    stop_loop();
    quiet_source = 1'b0;
    loud_after_spike = 1'b0;
    spike_block = -1;
    ylimit_block = -1;
  endtask

  task automatic run_switch_restart();
    longint switch_block;
    longint last_block[2];
    int distances;
    load_tables();
    write_carriers();
    write_plan(3, 6);

    // Measure K from the SWITCH write in each direction
    for (int direction = 0; direction < 2; direction++) begin
      int old_rate;
      old_rate = rate;
      restart_switch(-1, 0, switch_block);
      last_block[old_rate] = switch_last_block - switch_block;
      note($sformatf("from rate %s the last block K comes %0d blocks after the SWITCH write", old_rate ? "B" : "A",
                     last_block[old_rate]));
    end

    // Last restart at K to K-7 in each direction
    distances = trials > 0 ? trials : 8;
    for (int trial = 0; trial < 2 * distances; trial++) begin
      restart_switch(trial / 2, last_block[rate], switch_block);
    end

    // Each direction met a restart at K, K-1 and K-2
    for (int direction = 0; direction < 2; direction++) begin
      for (int distance = 0; distance < 3; distance++) begin
        if (restart_cases[direction][distance] == 0) begin
          fail("sweep", $sformatf("no switch from rate %s had its last restart at K-%0d", direction ? "B" : "A",
                                  distance));
        end
      end
    end
    note($sformatf("%0d switches, %0d words equal the model", switches_checked, words_checked));
  endtask

  // 6. Saturation events of the last blocks before a stop
  task automatic check_stop_counts(input string what);
    logic [31:0] data;
    longint expected;
    expected = output_events > 65535 ? 65535 : output_events;
    reg_read(AddrSatCount, data);
    if (data !== 32'(expected)) begin
      fail("stop_count", $sformatf("%s: SAT_COUNT reads %0d, but %0d blocks on ser_data carried events (the last was block %0d)",
                                   what, data, expected, last_output_block));
    end
    reg_read(AddrIrqStatus, data);
    if (data[0] !== (output_triggers != 0)) begin
      fail("stop_count", $sformatf("%s: IRQ_STATUS.SATURATION reads %b, but %0d blocks on ser_data started a restart",
                                   what, data[0], output_triggers));
    end
    reg_write(AddrIrqStatus, 32'h1);
  endtask

  // One quiet run stopped about ten core clocks after a reference block, with a full-scale block at
  // reference + place, or none when place is negative, and the last output block's distance from the reference
  task automatic quiet_stop(input int place, output longint distance);
    longint reference;
    spike_block = -1;
    start_loop();
    wait_blocks(20);
    reg_write(AddrIrqStatus, 32'h1);
    ctl_point();
    reference = model.index;
    if (place >= 0) spike_block = reference + place;
    repeat (5) ctl_point();
    stop_loop();
    distance = last_output_block - reference;
  endtask

  task automatic run_stop_event();
    longint distance;
    longint last_distance;
    load_tables();
    write_carriers();

    // Every block with an event, stopped at several points of the restart chain
    set_ylimit_stopped(24'h0);
    for (int trial = 0; trial < (trials > 0 ? trials : 4); trial++) begin
      start_loop();
      wait_blocks(300 + 37 * trial);
      stop_loop();
      note($sformatf("YLIMIT 0: %0d output words, %0d with events, the last block on ser_data %0d of %0d taken",
                     words_checked, output_events, last_output_block, model.index));
      check_stop_counts($sformatf("YLIMIT 0, stop after %0d blocks", last_output_block + 1));
    end

    // A quiet loop with one full-scale block around the last output block
    set_ylimit_stopped(QuietLimit);
    quiet_source = 1'b1;
    loud_after_spike = 1'b0;
    quiet_stop(-1, last_distance);
    if (output_events != 0) fail("bench", "events in the quiet loop");
    note($sformatf("the last block on ser_data is %0d blocks after the reference block", last_distance));
    for (int place = -3; place <= 2; place++) begin
      string what;
      quiet_stop(int'(last_distance) + place, distance);
      what = $sformatf("full-scale block %0d %s the last output block", place < 0 ? -place : place,
                       place < 0 ? "blocks before" : "blocks after");
      if (place == 0) what = "full-scale block as the last output block";
      if (distance != last_distance) fail("bench", $sformatf("%s: the stop moved by %0d blocks", what, distance - last_distance));
      if (model.first_event_block != spike_block) begin
        fail("bench", $sformatf("%s: the model's first event is in block %0d", what, model.first_event_block));
      end
      note($sformatf("%s: %0d output blocks with events", what, output_events));
      check_stop_counts(what);
    end
    quiet_source = 1'b0;
    spike_block = -1;
  endtask

  // 7. A core reset alone with AXI transfers open
  // The AXI side stays out of reset and the master keeps running, so every transfer whose handshakes
  // completed must be answered after the reset, and a waiting response must stay offered until taken.
  task automatic wait_responses(input string what, input bit judge);
    realtime start;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    start = $realtime;
    while ((reads_open != 0 || writes_open != 0 || address_taken || data_taken) && $realtime - start < 400.0) begin
      #0.1;
    end
    if (reads_open != 0 || writes_open != 0) begin
      if (judge) begin
        fail("reset_response", $sformatf("%s: %0d writes and %0d reads whose handshakes completed got no response within 400 ns",
                                         what, writes_open, reads_open));
      end
      drop_open_transfers();
    end
  endtask

  // Hold the valids until their handshakes
  task automatic finish_handshakes(input realtime start, input string what);
    while (axi_awvalid || axi_wvalid || axi_arvalid) begin
      bit is_edge;
      ctl_edge(is_edge);
      if (is_edge && pre_awready === 1'b1) axi_awvalid = 1'b0;
      if (is_edge && pre_wready === 1'b1) axi_wvalid = 1'b0;
      if (is_edge && pre_arready === 1'b1) axi_arvalid = 1'b0;
      if ($realtime - start > 1000.0) begin
        fail("axi", $sformatf("%s: the transfer was not accepted", what));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
    end
  endtask

  // Raise a GAIN write or read just after a rising edge of clk_ctl_out, and let core_rst_n fall delay ns
  // after that edge
  task automatic transfer_into_reset(input bit read, input logic [31:0] value, input real delay, input real length,
                                     input string what);
    realtime edge_time;
    @(posedge clk_ctl_out);
    edge_time = $realtime;
    #0.001;
    if (read) begin
      axi_arvalid = 1'b1;
      axi_araddr = AddrGain;
      axi_rready = 1'b1;
    end else begin
      axi_awvalid = 1'b1;
      axi_awaddr = AddrGain;
      axi_wvalid = 1'b1;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_bready = 1'b1;
    end
    fork
      begin
        #(edge_time + delay - $realtime);
        core_reset_pulse(length);
      end
      finish_handshakes(edge_time, what);
    join
  endtask

  // Offer a response and keep its ready low while core_rst_n falls delay ns after a clk_ctl_out edge
  task automatic held_response(input bit read, input real delay, input string what);
    logic [31:0] gain_before;
    realtime start;
    realtime edge_time;
    bit withdrawn;
    int number;
    gain_before = {16'h0, reg_gain};
    ctl_point();
    start = $realtime;
    if (read) begin
      axi_arvalid = 1'b1;
      axi_araddr = AddrGain;
      axi_rready = 1'b0;
    end else begin
      axi_awvalid = 1'b1;
      axi_awaddr = AddrGain;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h6000;
      axi_wstrb = 4'hF;
      axi_bready = 1'b0;
    end
    finish_handshakes(start, what);
    number = read ? reads_taken : writes_taken;
    while ((read ? axi_rvalid : axi_bvalid) !== 1'b1 && $realtime - start < 200.0) #0.05;
    if ((read ? axi_rvalid : axi_bvalid) !== 1'b1) begin
      fail("axi", $sformatf("%s: no response offered", what));
      return;
    end
    @(posedge clk_ctl_out);
    edge_time = $realtime;
    withdrawn = 1'b0;
    fork
      begin
        #(edge_time + delay - $realtime);
        core_reset_pulse(core_reset_length);
        #60.0;
        if (read) axi_rready = 1'b1;
        else axi_bready = 1'b1;
      end
      while ((read ? axi_rready : axi_bready) !== 1'b1) begin
        if (!withdrawn && (read ? axi_rvalid : axi_bvalid) !== 1'b1) begin
          fail("response_held", $sformatf("%s: %s fell %0.3f ns after core_rst_n fell, without a handshake",
                                          what, read ? "rvalid" : "bvalid", $realtime - core_fall));
          withdrawn = 1'b1;
        end
        #0.05;
      end
    join
    wait_responses(what, 1'b1);
    if (read && read_data_log.exists(number) && {read_data_log[number], read_code_log[number]} !== {gain_before, 2'b00}) begin
      fail("response_held", $sformatf("%s: the held read gave %h with response %b, GAIN was %h", what, read_data_log[number],
                                      read_code_log[number], gain_before));
    end
    if (!read && write_code_log.exists(number) && write_code_log[number] !== 2'b00) begin
      fail("response_held", $sformatf("%s: the held write response is %b", what, write_code_log[number]));
    end
  endtask

  task automatic run_core_reset_axi();
    logic [31:0] data;
    int number;
    reset_edge_check = 1'b1;

    // A GAIN write raised at a clk_ctl_out edge, with the fall from within the next core clock to a few later
    note("GAIN write into a core reset, loop idle");
    for (int step = 0; step < 12; step++) begin
      real delay;
      logic [31:0] value;
      string what;
      delay = 0.05 + step * PeriodA / 3.0;
      value = 32'h1000 + step;
      what = $sformatf("GAIN write with core_rst_n falling %0.3f ns after the valids", delay);
      transfer_into_reset(1'b0, value, delay, CoreResetMin + 2.0, what);
      number = writes_taken;
      wait_responses(what, 1'b1);
      if (write_code_log.exists(number) && write_code_log[number] !== 2'b00) begin
        fail("reset_response", $sformatf("%s: response %b", what, write_code_log[number]));
      end
      reg_read(AddrGain, data);
      if (data !== 32'h8000 && data !== value) begin
        fail("reset_response", $sformatf("%s: GAIN reads %h, neither the reset value nor %h", what, data, value));
      end
    end

    // A response waiting with its ready low when the reset falls, at each phase of clk_ctl
    note("write and read responses waiting across a core reset");
    for (int step = 0; step < 8; step++) begin
      real delay;
      delay = 0.05 + step * PeriodA / 2.0;
      held_response(step % 2, delay, $sformatf("%s response waiting, core_rst_n falling %0.3f ns after a clk_ctl_out edge",
                                               step % 2 ? "read" : "write", delay));
    end

    // Loop running with smp_valid high, and a transfer raised just before the reset, at each phase of clk_core
    // and clk_ctl
    note("core resets with the loop running and a transfer open");
    load_tables();
    for (int step = 0; step < 16; step++) begin
      real delay;
      string what;
      delay = 0.05 + (step / 2) * PeriodA / 2.0;
      what = $sformatf("%s with the loop running, core_rst_n falling %0.3f ns after the valid", step % 2 ? "GAIN read" : "GAIN write", delay);
      write_carriers();
      start_loop();
      wait_blocks(10);
      transfer_into_reset(step % 2, 32'h7000 + step, delay, core_reset_length, what);
      wait_responses(what, 1'b1);
    end
  endtask

  // 8. A core reset around the write of half 1 of a coefficient word
  // The reset falls in each core clock from four before the handshakes to three after them. A write whose
  // handshakes completed at the slave's reset edge R1 (the fourth rising edge of clk_core after the fall)
  // or at the clk_ctl edge before it takes no effect, and an earlier one writes the whole new word.
  task automatic run_torn_word();
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [63:0] after;
    realtime launch;
    real delta;
    real period;
    logic [1:0] response;
    int strict_trials;
    int old_count;
    int new_count;
    period = PeriodA;
    strict_trials = 0;
    old_count = 0;
    new_count = 0;

    // Measure the time from the drive point to the handshakes of a half-1 write
    coefficient_write(0, 0, 199, {random_word(), random_word()});
    reg_write(coefficient_address(0, 0, 199, 0), 32'h1234_5678);
    ctl_point();
    launch = $realtime;
    axi_awvalid = 1'b1;
    axi_awaddr = coefficient_address(0, 0, 199, 1);
    axi_wvalid = 1'b1;
    axi_wdata = 32'h9ABC_DEF0;
    axi_bready = 1'b1;
    finish_handshakes(launch, "calibration write");
    delta = write_taken_time - launch;
    wait_responses("calibration write", 1'b1);
    note($sformatf("the half-1 handshakes complete %0.3f ns after the drive point", delta));

    for (int trial = 0; trial < 16; trial++) begin
      int place;
      real phase;
      int word;
      realtime predicted;
      realtime fall_time;
      longint write_edge;
      longint gap;
      bit [63:0] expected;
      string what;
      place = trial / 2 - 4;
      phase = (trial % 2) ? 0.75 : 0.25;
      word = 200 + trial;
      old_word = {random_word(), random_word()};
      new_word = {random_word(), random_word()};
      coefficient_write(0, 0, word, old_word);
      reg_write(coefficient_address(0, 0, word, 0), new_word[31:0]);

      // Drive half 1 three clk_ctl cycles on, so that the earliest fall still comes after this point
      ctl_point();
      predicted = $realtime + 6.0 * period + delta;
      fork
        begin
          #(predicted + (place + phase) * period - $realtime);
          fall_time = $realtime;
          core_reset_pulse(core_reset_length);
        end
        begin
          repeat (3) ctl_point();
          launch = $realtime;
          axi_awvalid = 1'b1;
          axi_awaddr = coefficient_address(0, 0, word, 1);
          axi_wvalid = 1'b1;
          axi_wdata = new_word[63:32];
          axi_bready = 1'b1;
          finish_handshakes(launch, "half-1 write");
          write_edge = write_taken_edge;
        end
      join
      what = $sformatf("core_rst_n falling %0.2f core clocks %s the half-1 handshakes", place + phase < 0 ? -(place + phase) : place + phase,
                       place < 0 ? "before" : "after");
      if (write_taken_time > reset_act_time + 0.005) begin
        fail("sweep", $sformatf("%s: the handshakes completed %0.3f ns after the slave's reset edge", what,
                                write_taken_time - reset_act_time));
      end
      if (ctl_edge_at_slave_reset < 0) fail("sweep", $sformatf("%s: no clk_ctl_out edge at the slave's reset edge", what));

      // Take the write's response, then compare the word with the one that the reset edge allows
      gap = ctl_edge_at_slave_reset - write_edge;
      expected = gap <= 1 ? old_word : new_word;
      wait_responses(what, 1'b1);
      coefficient_read(0, 0, word, after);
      table_word[0][0][word] = after;
      if (after === old_word) old_count++;
      if (after === new_word) new_count++;
      if (gap == 1) strict_trials++;
      if (after !== expected) begin
        fail("torn_word", $sformatf("%s, %0d clk_ctl edges before the slave's reset edge: table word %h, expected the %s %h (old %h, new %h)",
                                    what, gap, after, gap <= 1 ? "old" : "new", expected, old_word, new_word));
      end else begin
        note($sformatf("%s, %0d clk_ctl edges before the slave's reset edge: the %s word", what, gap,
                       after === old_word ? "old" : "new"));
      end
    end
    if (strict_trials == 0) fail("sweep", "no reset edge fell at the clk_ctl edge after the handshakes");
    note($sformatf("%0d trials, %0d with the reset edge at the clk_ctl edge after the handshakes; %0d words old, %0d new",
                   16, strict_trials, old_count, new_count));
  endtask

  // 9. AXI channels from a random power-up
  // core_rst_n and axi_aresetn are low from time zero. In the early case axi_aresetn rises 8 to 16 clk_b periods
  // in, in the held case after the fourth rising edge of clk_ctl_out once it runs again after the core reset.
  // The master stays in reset, with every valid and ready low, until both resets have ended and clk_ctl_out
  // runs again.
  bit powerup_watch = 1'b0;
  int axi_low_edges = 0;
  int edges_from_axi_low = 0;
  int last_response_edge = 0;
  bit response_at_start = 1'b0;
  string response_trace = "";
  realtime ctl_rise_seen = -1.0;
  longint ctl_fall_core_edge = -1;
  int ctl_rises_in_core_reset = 0;
  bit [1:0] powerup_reported = '0;
  bit response_outside = 1'b0;

  function automatic bit transfer_made();
    return reads_taken != 0 || writes_taken != 0 || address_taken || data_taken;
  endfunction

  // Count the edges that sample axi_aresetn low, and the responses registered from the first of them on
  always @(posedge clk_ctl_out) begin : powerup_response_edges
    if (powerup_watch) begin
      ctl_rise_seen = $realtime;
      if (core_rst_n === 1'b0) ctl_rises_in_core_reset++;
      if (axi_aresetn === 1'b0) axi_low_edges++;
      if (axi_low_edges > 0) edges_from_axi_low++;
      #0.05;
      if (axi_low_edges > 0 && !transfer_made()) begin
        if (edges_from_axi_low <= 12) response_trace = {response_trace, $sformatf(" %b%b", axi_bvalid, axi_rvalid)};
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) last_response_edge = edges_from_axi_low;
      end
    end
  end

  // Note the core clock of each fall of clk_ctl_out in the core reset
  always @(negedge clk_ctl_out) begin : powerup_ctl_stop
    if (powerup_watch && core_rst_n === 1'b0) begin
      #0.001;
      ctl_fall_core_edge = core_edges;
    end
  end

  function automatic bit ctl_stopped_in_core_reset();
    return core_rst_n === 1'b0 && clk_ctl_out === 1'b0 && $realtime - ctl_change > 1.0;
  endfunction

  // Judge bvalid and rvalid at every rising edge of clk_b until the master's first transfer
  // From the third edge that samples axi_aresetn low they must be low, and so must they once axi_aresetn has
  // risen after at least one such edge and clk_ctl_out has stopped in the core reset or the core reset has
  // ended. Samples right after a rising edge of clk_ctl_out are skipped, since the outputs move there.
  always @(posedge clk_b) begin : powerup_response_check
    bit after_third;
    bit after_power_up;
    #0.01;
    if (powerup_watch && !transfer_made() && $realtime - ctl_rise_seen > 0.1) begin
      after_third = axi_low_edges >= 3;
      after_power_up = axi_aresetn === 1'b1 && (ctl_stopped_in_core_reset() || core_rst_n === 1'b1);
      if (after_power_up && axi_low_edges == 0 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) response_outside = 1'b1;
      if (after_third || (after_power_up && axi_low_edges > 0)) begin
        if (axi_bvalid !== 1'b0 && !powerup_reported[0]) begin
          fail("powerup_response", $sformatf("axi_bvalid is %b with no transfer made, %s; axi_aresetn was sampled low by %0d rising edges of clk_ctl_out",
                                             axi_bvalid, after_third ? "after the third of them" : "after power-up", axi_low_edges));
          powerup_reported[0] = 1'b1;
        end
        if (axi_rvalid !== 1'b0 && !powerup_reported[1]) begin
          fail("powerup_response", $sformatf("axi_rvalid is %b with no transfer made, %s; axi_aresetn was sampled low by %0d rising edges of clk_ctl_out",
                                             axi_rvalid, after_third ? "after the third of them" : "after power-up", axi_low_edges));
          powerup_reported[1] = 1'b1;
        end
      end
    end
  end

  task automatic run_powerup_axi();
    string release_text;
    bit held;
    real release_periods;
    real core_length;
    realtime start;
    longint restart_base;
    longint stop_edge;
    int edges_before_rise;
    int handshake_edge;
    int number;
    logic [31:0] data;
    logic [1:0] response;
    string low_text;
    held = $value$plusargs("axi_release=%s", release_text) && release_text == "held";
    model = new(NumBands);
    core_reset_at_start = 1'b1;
    core_fall = 0.0;
    response_at_start = 1'b0;
    powerup_watch = 1'b1;
    fork
      begin
        #(0.005);
        response_at_start = axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0;
        #(10.0 - $realtime);
        if (!clock_seen_unknown) clock_check = 1'b1;
      end
      begin
        assert_fab_reset();
        hold_fab_reset();
      end
    join_none

    // Release axi_aresetn early, then core_rst_n after 32 clk_b periods or a few more
    core_length = CoreResetMin + random_real(8.0 * PeriodB);
    release_periods = 8.0 + random_real(8.0);
    edges_before_rise = -1;
    note($sformatf("%s case: core_rst_n low for %0.3f ns, axi_aresetn %s", held ? "held" : "early", core_length,
                   held ? "low until the fourth rising edge of clk_ctl_out after the restart"
                        : $sformatf("low for %0.2f clk_b periods", release_periods)));
    if (!held) begin
      #(release_periods * PeriodB);
      clear_of_core_edge();
      axi_aresetn = 1'b1;
      edges_before_rise = axi_low_edges;
      note($sformatf("axi_aresetn rises after %0d rising edges of clk_ctl_out", edges_before_rise));
    end
    #(core_length - $realtime);
    stop_edge = ctl_fall_core_edge;
    note($sformatf("clk_ctl_out gave %0d rising edges in the core reset and stopped low at rising edge %0d of clk_core",
                   ctl_rises_in_core_reset, stop_edge));
    core_rst_n = 1'b1;
    core_rise = $realtime;
    core_was_reset = 1'b1;
    ctl_edges_at_core_rise = ctl_edges;

    // Number the rising edges of clk_ctl_out from its restart
    start = $realtime;
    while (ctl_edges == ctl_edges_at_core_rise && $realtime - start < 100.0) @(posedge clk_ctl_out or posedge axi_timeout);
    if (ctl_edges == ctl_edges_at_core_rise) begin
      fail("after_reset", "clk_ctl_out did not start again after core_rst_n rose");
      finish_run();
    end
    restart_base = ctl_edges - 1;
    if (held) begin
      wait (ctl_edges - restart_base >= 4);
      #(0.05 + random_real(1.2));
      axi_aresetn = 1'b1;
      edges_before_rise = axi_low_edges;
      note($sformatf("axi_aresetn rises after rising edge %0d of clk_ctl_out from its restart, %0d rising edges sampled it low",
                     ctl_edges - restart_base, edges_before_rise));
    end

    // Read ID from the first drive point at which both resets have ended
    // The master leaves reset there and raises bready and rready with its first valid.
    ctl_point();
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr = AddrId;
    handshake_edge = -1;
    while (axi_arvalid) begin
      bit is_edge;
      ctl_edge(is_edge);
      if (is_edge && pre_arready === 1'b1) begin
        axi_arvalid = 1'b0;
        handshake_edge = int'(ctl_edges - restart_base);
      end
      if ($realtime - start > 200.0) begin
        fail("after_reset", "the ID read was not accepted");
        axi_arvalid = 1'b0;
      end
    end
    number = reads_taken;
    while (reads_answered < number && $realtime - start < 300.0) ctl_point();
    data = read_data_log.exists(number) ? read_data_log[number] : 'x;
    response = read_code_log.exists(number) ? read_code_log[number] : 'x;
    if (data !== {24'h434401, 8'(NumBands)} || response !== 2'b00) begin
      fail("after_reset", $sformatf("ID reads %h with response %b", data, response));
    end
    if (handshake_edge != 11) begin
      fail("after_reset", $sformatf("the first read handshake completed at rising edge %0d of clk_ctl_out after its restart, not the eleventh",
                                    handshake_edge));
    end

    // Report the figures of this start
    note($sformatf("the first handshake completed at rising edge %0d of clk_ctl_out after its restart", handshake_edge));
    note($sformatf("bvalid and rvalid from the start: %0s; registered at the edges from the first that sampled axi_aresetn low:%0s",
                   response_at_start ? "a response was offered" : "both low", response_trace));
    if (axi_low_edges > 0) begin
      low_text = (response_at_start || last_response_edge > 0) ? $sformatf("responses low from edge %0d", last_response_edge + 1)
                                                                 : "no response offered";
      note($sformatf("figures of the %s case: %0d edges sampled axi_aresetn low, %s, clk_ctl_out stopped at core clock %0d, first handshake at edge %0d",
                     held ? "held" : "early", axi_low_edges, low_text, stop_edge, handshake_edge));
    end else begin
      note($sformatf("figures of the early case, outside the documented sequence: axi_aresetn rose before any rising edge of clk_ctl_out, %s",
                     response_outside ? "and a response was offered after power-up" : "and no response was offered after power-up"));
    end
    powerup_watch = 1'b0;
    check_known(10.0, "after the power-up");
  endtask

  // 10. A capture armed again around the edge at which CAPTURE_ARM clears
  localparam logic [15:0] AddrCapture = 16'h8000;
  localparam int StatusCaptureBusy = 5;
  localparam int CaptureWords = 32;

  // Log the serializer words and the core clock of each rising edge of clk_ctl_out
  bit capture_log = 1'b0;
  bit [3:0] ser_log[longint];
  longint ctl_core_edge[longint];

  always @(negedge clk_smp_out) begin : serializer_log
    if (capture_log && ser_valid === 1'b1) ser_log[core_edges] = ser_data;
  end

  always @(posedge clk_ctl_out) begin : control_edge_log
    if (capture_log) begin
      #0.001;
      ctl_core_edge[ctl_edges] = core_edges;
    end
  end

  // Write's edge of the last write, numbered as ctl_edges
  // The monitor numbers the edges from its own start, which a random start can put one edge apart.
  function automatic longint last_write_edge();
    return write_taken_edge + (ctl_edges - monitor_edge) + 1;
  endfunction

  // Entry of a capture whose write's edge is rising edge write_edge of clk_ctl_out, from the logged words
  // The capture takes the valid words that the serializer port registers from the first core clock after the
  // write's edge on, and CAPTURE_ARM clears at the first edge of clk_ctl_out three or more core clocks after
  // the last of them.
  function automatic bit capture_entry(longint write_edge, output bit [127:0] entry, output longint clear_edge);
    longint edge_number;
    longint last_word;
    int count;
    entry = '0;
    clear_edge = -1;
    if (!ctl_core_edge.exists(write_edge)) return 1'b0;
    edge_number = ctl_core_edge[write_edge] + 1;
    count = 0;
    while (count < CaptureWords && edge_number <= core_edges) begin
      if (ser_log.exists(edge_number)) begin
        entry[4 * count +: 4] = ser_log[edge_number];
        last_word = edge_number;
        count++;
      end
      edge_number++;
    end
    if (count < CaptureWords) return 1'b0;
    for (longint e = write_edge + 1; ctl_core_edge.exists(e); e++) begin
      if (ctl_core_edge[e] >= last_word + 3) begin
        clear_edge = e;
        break;
      end
    end
    return clear_edge >= 0;
  endfunction

  task automatic read_capture_entry(output logic [127:0] entry);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(16'(AddrCapture + 4 * lane), data);
      entry[32 * lane +: 32] = data;
    end
  endtask

  // Write CTRL so that the write's edge is rising edge write_edge of clk_ctl_out
  // The slave sees the valids at the edge two before, raises its ready outputs, and takes both at the next.
  task automatic ctrl_write_at(input longint write_edge, input logic [31:0] value, input string what);
    realtime start;
    wait (ctl_edges >= write_edge - 3);
    ctl_point();
    if (ctl_edges != write_edge - 3) fail("bench", $sformatf("%s: the write was driven after edge %0d, not %0d", what, ctl_edges, write_edge - 3));
    start = $realtime;
    axi_awvalid = 1'b1;
    axi_awaddr = AddrCtrl;
    axi_wvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    finish_handshakes(start, what);
    if (last_write_edge() != write_edge) begin
      fail("bench", $sformatf("%s: the write's edge is %0d, not %0d", what, last_write_edge(), write_edge));
    end
    wait_responses(what, 1'b1);
  endtask

  // Require STATUS.CAPTURE_BUSY right after an arm, then a whole capture from its write's edge
  task automatic check_new_capture(input longint write_edge, input logic [31:0] busy_status, input string what);
    bit [127:0] expected;
    logic [127:0] entry;
    longint clear_edge;
    longint settled_edge;
    if (busy_status[StatusCaptureBusy] !== 1'b1) begin
      fail("capture", $sformatf("%s: STATUS reads %h right after the arm, CAPTURE_BUSY is not set", what, busy_status));
    end

    // Read the logged core clock before the wait, because Verilator cannot build a wait on an associative array
    // element. The write's edge has passed, so the entry no longer changes.
    settled_edge = ctl_core_edge[write_edge] + 300;
    wait (core_edges >= settled_edge);
    if (!capture_entry(write_edge, expected, clear_edge)) begin
      fail("bench", $sformatf("%s: fewer than 32 output words after the arm", what));
      return;
    end
    reg_check(AddrCtrl, 32'h1, "capture", {what, ": CTRL 300 core clocks after the arm"});
    reg_check(AddrCapCount, 32'h1, "capture", {what, ": CAP_COUNT 300 core clocks after the arm"});
    reg_check_bit(AddrStatus, StatusCaptureBusy, 1'b0, "capture", {what, ": STATUS.CAPTURE_BUSY 300 core clocks after the arm"});
    read_capture_entry(entry);
    if (entry !== expected) begin
      fail("capture", $sformatf("%s: entry 0 holds %h, the 32 words from the arm's write's edge are %h", what, entry, expected));
    end
  endtask

  // Arm a capture and require it to run
  task automatic arm_capture_after(input string what);
    logic [31:0] status;
    longint write_edge;
    int errors_before;
    errors_before = error_count;
    reg_write(AddrCtrl, 32'h5);
    write_edge = last_write_edge();
    reg_read(AddrStatus, status);
    check_new_capture(write_edge, status, what);
    if (error_count == errors_before) note($sformatf("%s: the capture from edge %0d ran and CAPTURE_ARM cleared", what, write_edge));
  endtask

  // Start the loop on a fresh core reset with one entry to capture
  task automatic capture_setup(input bit reset_first);
    if (reset_first) apply_reset(SetCore);
    write_carriers();
    reg_write(AddrCapLength, 32'h0);
    start_loop();
    wait_blocks(40);
  endtask

  // One second arm whose write's edge is offset edges of clk_ctl_out from the edge at which CAPTURE_ARM clears
  int rearm_outcome[int];

  task automatic rearm_position(input int offset);
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] count;
    logic [127:0] entry;
    bit [127:0] first_words;
    bit [127:0] second_words;
    longint first_edge;
    longint second_edge;
    longint predicted_clear;
    longint clear_edge;
    longint unused_clear;
    longint settled_edge;
    string what;
    what = $sformatf("second arm with its write's edge at clearing edge %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    note(what);

    // First arm, and the clearing edge with one valid word in every core clock
    reg_write(AddrCtrl, 32'h5);
    first_edge = last_write_edge();
    predicted_clear = first_edge + (CaptureWords + 3 + 1) / 2;
    second_edge = predicted_clear + offset;
    ctrl_write_at(second_edge, 32'h5, what);
    reg_read(AddrStatus, status);

    // Check the placement against the logged words
    settled_edge = ctl_core_edge[second_edge] + 300;
    wait (core_edges >= settled_edge);
    if (!capture_entry(first_edge, first_words, clear_edge) || clear_edge != predicted_clear) begin
      fail("bench", $sformatf("%s: CAPTURE_ARM clears at edge %0d, not at the edge %0d that the write was placed for", what,
                              clear_edge, predicted_clear));
    end

    // Either a new capture from the second arm or an ignored arm, and CAPTURE_ARM low after both
    // STATUS read right after the arm tells them apart, because the first capture has ended by then.
    reg_read(AddrCtrl, control);
    reg_read(AddrCapCount, count);
    if (status[StatusCaptureBusy] === 1'b1) begin
      rearm_outcome[offset] = 1;
      check_new_capture(second_edge, status, what);
      note($sformatf("%s: a new capture, CTRL %h, CAP_COUNT %0d", what, control, count));
      if (capture_entry(second_edge, second_words, unused_clear) && second_words == first_words) begin
        note($sformatf("%s: the two captures' words are equal, so only STATUS tells them apart", what));
      end
    end else begin
      rearm_outcome[offset] = control[2] === 1'b1 ? 2 : 0;
      if (control !== 32'h1) begin
        fail("rearm", $sformatf("%s: 300 core clocks later CTRL reads %h, CAP_COUNT %0d, and no capture runs (STATUS %h right after the arm)",
                                what, control, count, status));
      end else begin
        read_capture_entry(entry);
        if (count !== 32'h1 || entry !== first_words) begin
          fail("capture", $sformatf("%s: the arm was ignored, but CAP_COUNT reads %0d and entry 0 %h, the first capture's words %h",
                                    what, count, entry, first_words));
        end
        note($sformatf("%s: ignored, CTRL %h, CAP_COUNT %0d", what, control, count));
      end
    end

    // Require the outcome of the contention table away from the clearing edge
    // An arm before it is ignored and one after it starts a new capture. On the edge itself either is taken.
    if (offset < 0 && rearm_outcome[offset] == 1) begin
      fail("rearm", $sformatf("%s: the arm started a capture, but its write's edge comes before the clearing edge", what));
    end
    if (offset > 0 && rearm_outcome[offset] != 1) begin
      fail("rearm", $sformatf("%s: the arm started no capture, but its write's edge comes after the clearing edge", what));
    end

    // A later arm starts a capture
    arm_capture_after({what, ", later arm"});
  endtask

  // A CTRL write with CAPTURE_ARM whose last handshake completes at the third edge of an AXI reset
  task automatic arm_in_axi_reset();
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] count;
    longint fall_edge;
    string what;
    what = "arm with its handshakes at the third edge of an AXI reset";
    note(what);

    // Lower axi_aresetn before one edge and raise the valids before the next
    ctl_point();
    fall_edge = ctl_edges;
    fork
      begin
        assert_axi_reset();
        hold_axi_reset();
        release_axi_reset();
      end
      begin
        realtime start;
        ctl_point();
        start = $realtime;
        axi_awvalid = 1'b1;
        axi_awaddr = AddrCtrl;
        axi_wvalid = 1'b1;
        axi_wdata = 32'h5;
        axi_wstrb = 4'hF;
        axi_bready = 1'b1;
        finish_handshakes(start, what);
        if (last_write_edge() - 1 != fall_edge + 3) begin
          fail("bench", $sformatf("%s: the handshakes completed at edge %0d of the AXI reset, not the third",
                                  what, last_write_edge() - 1 - fall_edge));
        end
      end
    join

    // Either CAPTURE_ARM reads 0 or a capture runs
    reg_read(AddrCtrl, control);
    reg_read(AddrStatus, status);
    note($sformatf("%s: after the reset CTRL reads %h, STATUS %h", what, control, status));
    if (control[2] === 1'b1 && status[StatusCaptureBusy] !== 1'b1) begin
      repeat (150) ctl_point();
      reg_read(AddrCtrl, control);
      reg_read(AddrCapCount, count);
      if (control[2] !== 1'b0) begin
        fail("rearm", $sformatf("%s: 300 core clocks later CTRL reads %h, CAP_COUNT %0d, and no capture runs", what, control, count));
      end
    end
    arm_capture_after({what, ", later arm"});
  endtask

  task automatic run_capture_rearm();
    int first;
    int last;
    string outcome;
    if (!$value$plusargs("rearm_first=%d", first)) first = -3;
    if (!$value$plusargs("rearm_last=%d", last)) last = 3;
    load_tables();
    capture_log = 1'b1;
    for (int offset = first; offset <= last; offset++) begin
      capture_setup(offset != first);
      rearm_position(offset);
    end
    capture_setup(1'b1);
    arm_in_axi_reset();
    stop_loop();
    outcome = "";
    foreach (rearm_outcome[offset]) begin
      outcome = {outcome, $sformatf(" %s%0d %s", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                                    rearm_outcome[offset] == 1 ? "new" : rearm_outcome[offset] == 2 ? "locked" : "ignored")};
    end
    note($sformatf("second arm by its write's edge from the clearing edge:%s", outcome));
  endtask

  // Print the verdict
  function automatic void finish_run();
    if (error_count == 0) begin
      $display("SIM PASS %s seed %0d", test_name, seed);
      $finish;
    end else begin
      $display("SIM FAIL %s seed %0d: %0d errors", test_name, seed, error_count);
      $fatal(1, "the run failed");
    end
  endfunction

  initial begin : main
    string first_text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("break=%s", break_check));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("core_reset_ns=%f", core_reset_length));
    void'($value$plusargs("axi_reset_ns=%f", axi_reset_length));
    void'($value$plusargs("fab_reset_ns=%f", fab_reset_length));
    if ($test$plusargs("reset_edge_check")) reset_edge_check = 1'b1;
    if ($value$plusargs("first_resets=%s", first_text)) first_set = set_code(first_text);
    seed = plusarg_seed();
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    note($sformatf("seed %0d, core reset %0.3f ns%s%s%s", seed, core_reset_length,
                   axi_reset_length >= 0.0 ? $sformatf(", AXI reset %0.3f ns", axi_reset_length) : "",
                   fab_reset_length >= 0.0 ? $sformatf(", observation reset %0.3f ns", fab_reset_length) : "",
                   break_check != "" ? {", broken check ", break_check} : ""));
    if (first_set == 0) begin
      fail("bench", $sformatf("unknown set of resets %s", first_text));
      finish_run();
    end
    if (test_name == "powerup_axi") begin
      run_powerup_axi();
      finish_run();
    end
    bring_up();
    case (test_name)
      "clock_mux": run_clock_mux();
      "switch": run_switch();
      "resets": run_resets();
      "powerup": run_powerup();
      "switch_restart": run_switch_restart();
      "stop_event": run_stop_event();
      "core_reset_axi": run_core_reset_axi();
      "torn_word": run_torn_word();
      "capture_rearm": run_capture_rearm();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    string name;

    // Give the reset run time for its 400 and more trials
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns) && $value$plusargs("test=%s", name) && name == "resets") begin
      watchdog_ns = 1000000.0;
    end
    #(watchdog_ns);
    fail("watchdog", $sformatf("the run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
