// Canastero-DSM top-level testbench

`timescale 1ns / 1ps

module canastero_dsm_tb;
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

  localparam int CtrlRun = 0;
  localparam int CtrlDither = 1;
  localparam int CtrlCaptureArm = 2;

  localparam int StatusRunning = 0;
  localparam int StatusRate = 1;
  localparam int StatusRampBusy = 2;
  localparam int StatusSwitchBusy = 3;
  localparam int StatusSameRate = 4;
  localparam int StatusCaptureBusy = 5;

  localparam int FlagSaturation = 0;
  localparam int FlagSwitchDone = 1;
  localparam int FlagCaptureDone = 2;
  localparam int FlagRampDone = 3;
  localparam int FlagUnderrun = 4;

  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;

  localparam real PeriodB = 0.81380;
  localparam real PeriodFab = 1.01725;
  localparam real PeriodScan = 10.0;
  localparam real CoreResetLength = 32 * PeriodB;

  typedef enum int {
    PhaseIdle,
    PhaseStarting,
    PhaseRunning,
    PhaseStopping,
    PhaseSwitching,
    PhaseReset
  } loop_phase_t;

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
  logic [3:0] axi_wstrb = '0;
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

  canastero_dsm dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_fab(clk_fab),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .axi_aresetn(axi_aresetn),
    .fab_rst_n(fab_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_smp_out(clk_smp_out),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .clk_ser_out(clk_ser_out),
    .ser_valid(ser_valid),
    .ser_data(ser_data),
    .clk_ctl_out(clk_ctl_out),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .obs_in_valid(obs_in_valid),
    .obs_in_data(obs_in_data),
    .obs_out_valid(obs_out_valid),
    .obs_out_data(obs_out_data)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_a = 0.67817;
  real watchdog_ns = 15000.0;
  int error_count = 0;
  bit judging = 1'b0;
  bit bench_ready = 1'b0;
  bit trace = 1'b0;
  logic last_ready = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (error_count >= 40) begin
      $display("BENCH FAIL %0d errors, the run stops", error_count);
      $finish;
    end
  endfunction

  // Fail and stop
  function automatic void fatal(string message);
    fail(message);
    $display("BENCH FAIL %0d errors, the run stops", error_count);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Random generators per process
  function automatic bit [31:0] next_random(ref bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0] ^ state[63:32];
  endfunction

  bit [63:0] random_test = 64'h0123_4567_89AB_CDEF;
  bit [63:0] random_samples = 64'h0F1E_2D3C_4B5A_6978;
  bit [63:0] random_obs = 64'h1357_9BDF_2468_ACE0;

  function automatic int random_below(int limit);
    return int'(next_random(random_test) % limit);
  endfunction

  // Clock sources
  initial begin : source_a
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += period_a / 2.0;
      #(edge_time - $realtime);
      clk_a = ~clk_a;
    end
  end

  initial begin : source_b
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += PeriodB / 2.0;
      #(edge_time - $realtime);
      clk_b = ~clk_b;
    end
  end

  initial begin : source_fab
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += PeriodFab / 2.0;
      #(edge_time - $realtime);
      clk_fab = ~clk_fab;
    end
  end

  always #(PeriodScan / 2.0) scan_clk = ~scan_clk;

  // Forwarded clock edge counters
  longint core_edges = 0;
  longint ser_edges = 0;
  longint ctl_edges = 0;
  longint fab_cycle = 0;

  always @(posedge clk_smp_out) core_edges++;
  always @(posedge clk_ser_out) ser_edges++;
  always @(posedge clk_ctl_out) ctl_edges++;
  always @(posedge clk_fab) fab_cycle++;

  // Forwarded clock pulse widths
  real min_pulse_core;
  real min_pulse_ctl;
  real shortest_core_pulse = 1.0e9;

  realtime smp_last_edge = 0;
  realtime ser_last_edge = 0;
  realtime ctl_last_edge = 0;

  always @(clk_smp_out) begin
    if (judging && $isunknown(clk_smp_out)) fail("clk_smp_out is unknown");
    if (judging && $realtime - smp_last_edge < min_pulse_core) begin
      fail($sformatf("clk_smp_out pulse of %0.4f ns is shorter than clk_a's high phase", $realtime - smp_last_edge));
    end
    if (judging && $realtime - smp_last_edge < shortest_core_pulse) shortest_core_pulse = $realtime - smp_last_edge;
    smp_last_edge = $realtime;
  end

  always @(clk_ser_out) begin
    if (judging && $isunknown(clk_ser_out)) fail("clk_ser_out is unknown");
    if (judging && $realtime - ser_last_edge < min_pulse_core) begin
      fail($sformatf("clk_ser_out pulse of %0.4f ns is shorter than clk_a's high phase", $realtime - ser_last_edge));
    end
    ser_last_edge = $realtime;
  end

  always @(clk_ctl_out) begin
    if (judging && $isunknown(clk_ctl_out)) fail("clk_ctl_out is unknown");
    if (judging && $realtime - ctl_last_edge < min_pulse_ctl) begin
      fail($sformatf("clk_ctl_out pulse of %0.4f ns is shorter than clk_a's high phase", $realtime - ctl_last_edge));
    end
    ctl_last_edge = $realtime;
  end

  // Period of the core clock
  task automatic measure_core_period(output real period);
    realtime first;
    @(posedge clk_smp_out);
    first = $realtime;
    repeat (16) @(posedge clk_smp_out);
    period = ($realtime - first) / 16.0;
  endtask

  // Reference model and register mirror
  dsm_reference model;
  int num_bands = 4;
  bit [31:0] id_value;

  bit [2:0] reg_ctrl;
  bit [4:0] reg_irq_enable;
  bit [15:0] reg_gain;
  bit [15:0] reg_r2;
  bit [23:0] reg_ylimit;
  bit reg_switch;
  bit [7:0] reg_plan;
  bit [MaxBands-1:0] reg_band_enable;
  bit [9:0] reg_cap_length;
  bit [15:0] reg_carrier[MaxBands];

  bit [63:0] table_word[MaxBands][2][256];
  bit table_known[MaxBands][2][256];

  int rate = 0;
  bit switch_busy = 1'b0;
  int switch_target = 0;
  longint ramp_request_block = -1;
  bit retune_after_switch[MaxBands];

  function automatic void reset_mirror();
    reg_ctrl = '0;
    reg_irq_enable = '0;
    reg_gain = 16'h8000;
    reg_r2 = 16'h3FFC;
    reg_ylimit = 24'h080000;
    reg_switch = 1'b0;
    reg_plan = '0;
    reg_band_enable = '0;
    for (int b = 0; b < num_bands; b++) reg_band_enable[b] = 1'b1;
    reg_cap_length = 10'h3FF;
    for (int b = 0; b < MaxBands; b++) reg_carrier[b] = '0;
    rate = 0;
    switch_busy = 1'b0;
    for (int b = 0; b < MaxBands; b++) retune_after_switch[b] = 1'b0;
  endfunction

  function automatic bit [MaxBands-1:0] all_bands();
    bit [MaxBands-1:0] mask;
    mask = '0;
    for (int b = 0; b < num_bands; b++) mask[b] = 1'b1;
    return mask;
  endfunction

  function automatic bit [15:0] coefficient_address(int band, int bank, int word, int half);
    return 16'(32'h2000 + 32'h1000 * band + 32'h800 * bank + 8 * word + 4 * half);
  endfunction

  // Reference coefficient word
  function automatic int quantize(real value);
    return int'($floor(value * 16384.0 + 0.5));
  endfunction

  function automatic bit [63:0] reference_word(int position, int word_rate);
    real sample_hz;
    real carrier_hz;
    real radius;
    int c1;
    int c2;
    int g;
    sample_hz = (word_rate == 0) ? 4.0 * 1474.56e6 : 4.0 * 1228.80e6;
    carrier_hz = 600.0e6 + 6.0e6 * position;
    radius = $sqrt(16380.0 / 16384.0);
    c1 = quantize(2.0 * radius * $cos(2.0 * 3.14159265358979 * (carrier_hz - 4.0e6) / sample_hz));
    c2 = quantize(2.0 * radius * $cos(2.0 * 3.14159265358979 * (carrier_hz + 4.0e6) / sample_hz));
    g = quantize(0.025);
    return {16'(g), 16'(g), 16'(c2), 16'(c1)};
  endfunction

  function automatic bit [63:0] offset_word(bit [63:0] word, int d1, int d2, int d3, int d4);
    bit [63:0] result;
    result[15:0] = 16'(int'($signed(word[15:0])) + d1);
    result[31:16] = 16'(int'($signed(word[31:16])) + d2);
    result[47:32] = 16'(int'($signed(word[47:32])) + d3);
    result[63:48] = 16'(int'($signed(word[63:48])) + d4);
    return result;
  endfunction

  // Sample source
  real tone_step[MaxBands];
  real tone_phase[MaxBands];
  real tone_offset = 0.0;
  int tone_count = 0;
  real amplitude = 0.4;
  bit source_on = 1'b0;
  int bubble_percent = 0;
  bit single_bubble = 1'b0;
  longint source_index = 0;

  function automatic void set_tones(int positions[MaxBands], int count);
    tone_count = count;
    for (int b = 0; b < count; b++) begin
      tone_step[b] = (600.0e6 + 6.0e6 * positions[b]) / (4.0 * 1474.56e6);
      tone_phase[b] = 0.7 * b;
    end
  endfunction

  function automatic bit [63:0] tone_block(longint block_index, int count, real level);
    bit [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      real value;
      real n;
      int code;
      n = real'(4 * block_index + lane);
      value = 0.0;
      for (int b = 0; b < count; b++) value += $sin(2.0 * 3.14159265358979 * tone_step[b] * n + tone_phase[b] + tone_offset);
      if (count > 0) value = value / count;
      code = int'($floor(level * 32767.0 * value + 0.5));
      if (code > 32767) code = 32767;
      if (code < -32768) code = -32768;
      data[16 * lane +: 16] = 16'(code);
    end
    return data;
  endfunction

  // Rising source level
  int ramp_blocks = 0;

  function automatic bit [63:0] source_block(longint block_index);
    real level;
    level = amplitude;
    if (ramp_blocks > 0 && block_index < ramp_blocks) level = amplitude * real'(block_index + 1) / real'(ramp_blocks);
    return tone_block(block_index, tone_count, level);
  endfunction

  // Loop bookkeeping
  loop_phase_t loop_phase = PhaseIdle;
  bit switch_stopped = 1'b0;
  bit stop_after_switch = 1'b0;
  bit switch_applied = 1'b0;
  bit switch_with_loop = 1'b0;
  longint switch_stop_block = -1;
  int switch_count = 0;
  longint blocks_taken = 0;
  longint transfers = 0;

  bit [15:0] start_gain;
  bit start_dither;
  bit [MaxBands-1:0] start_enables;
  bit [15:0] start_r2;
  bit [63:0] start_words[MaxBands];
  bit [15:0] switch_gain;
  bit [MaxBands-1:0] switch_enables;
  bit [15:0] switch_r2;
  bit [63:0] switch_words[MaxBands];
  int switch_old_rate;
  int switch_old_plan;
  int switch_new_plan;

  bit [3:0] expected_word[$];
  longint expected_edge[$];
  bit expected_first[$];
  int expected_rate[$];
  bit [3:0] stream[$];
  longint stream_edge[$];
  longint words_checked = 0;
  longint last_valid_ser_edge = -1;
  int worst_switch_gap = 0;
  bit first_after_switch = 1'b0;

  // Replayed decision words
  bit replayed_word[16];
  int resumes = 0;

  function automatic bit [63:0] running_word(int band, int word_rate);
    int position;
    position = reg_carrier[band][8 * word_rate +: 8];
    if (!table_known[band][word_rate][position]) begin
      fail($sformatf("bench error: band %0d bank %0d position %0d was never loaded", band, word_rate, position));
    end
    return table_word[band][word_rate][position];
  endfunction

  function automatic void flush_expected(int allowed);
    if (expected_word.size() > allowed) begin
      fail($sformatf("%0d output words were never given", expected_word.size()));
    end
    expected_word.delete();
    expected_edge.delete();
    expected_first.delete();
    expected_rate.delete();
  endfunction

  // Check retune request timing
  function automatic void check_request_block(longint request_block);
    if (request_block % RampPeriod < 24 || request_block % RampPeriod > RampPeriod - 40) begin
      fail("bench error: retune request too close to a period boundary");
    end
  endfunction

  // Apply a model switch
  function automatic void apply_switch();
    bit [1023:0] vector;
    model.save(switch_old_rate, switch_old_plan);
    model.configure(switch_gain, model.dither, switch_enables, switch_r2, switch_words);
    vector = model.slot_data[switch_target][switch_new_plan];
    if (model.restore(switch_target, switch_new_plan)) begin
      resumes++;
      for (int i = 0; i < 5; i++) replayed_word[vector[880 + 4 * i +: 4]] = 1'b1;
    end
    rate = switch_target;
    switch_applied = 1'b1;
    switch_count++;
    for (int b = 0; b < num_bands; b++) begin
      if (retune_after_switch[b] && !stop_after_switch) begin
        int position;
        position = reg_carrier[b][8 * rate +: 8];
        ramp_request_block = model.block;
        check_request_block(ramp_request_block);
        note($sformatf("band %0d retunes to position %0d after the switch, from block %0d", b, position, model.block));
        model.request_ramp(b, table_word[b][rate][position], ramp_request_block);
      end
      retune_after_switch[b] = 1'b0;
    end
  endfunction

  // Drive the sample port
  always @(negedge clk_smp_out) begin : sample_port
    bit transfer;
    bit [3:0] word;
    if (source_on && !single_bubble && (bubble_percent == 0 || next_random(random_samples) % 100 >= bubble_percent)) begin
      smp_valid = 1'b1;
      smp_data = source_block(source_index);
    end else begin
      smp_valid = 1'b0;
      smp_data = {next_random(random_samples), next_random(random_samples)};
    end
    single_bubble = 1'b0;
    if (bench_ready) begin
      if (trace && smp_ready !== last_ready) begin
        note($sformatf("smp_ready %b at clock %0d, phase %s, model block %0d", smp_ready, core_edges, loop_phase.name(), model.block));
      end
      last_ready = smp_ready;
      if (judging && $isunknown(smp_ready)) fail("smp_ready is unknown");
      case (loop_phase)
        PhaseIdle: begin
          if (smp_ready === 1'b1) fail("smp_ready is high while the loop is idle");
        end
        PhaseStarting: begin
          if (smp_ready === 1'b1) begin
            model.start(start_gain, start_dither, start_enables, start_r2, start_words);
            loop_phase = PhaseRunning;
          end
        end
        PhaseRunning: begin
          if (smp_ready !== 1'b1) fail("smp_ready fell while the loop runs");
        end
        PhaseStopping: begin
          if (smp_ready !== 1'b1) loop_phase = PhaseIdle;
        end
        PhaseSwitching: begin
          if (smp_ready !== 1'b1) begin
            if (!switch_stopped) switch_stop_block = model.block;
            switch_stopped = 1'b1;
          end else if (switch_stopped) begin
            apply_switch();
            first_after_switch = 1'b1;
            loop_phase = stop_after_switch ? PhaseStopping : PhaseRunning;
          end
        end
        default: begin
        end
      endcase
      if (smp_ready === 1'b1 && loop_phase inside {PhaseRunning, PhaseStopping, PhaseSwitching}) begin
        transfer = smp_valid;
        word = model.process_block(transfer, smp_data);
        expected_word.push_back(word);
        expected_edge.push_back(core_edges);
        expected_first.push_back(first_after_switch);
        expected_rate.push_back(rate);
        first_after_switch = 1'b0;
        blocks_taken++;
        if (transfer) begin
          transfers++;
          source_index++;
        end
      end
    end
  end

  // Count latency at each rate
  longint latency_words[2] = '{0, 0};
  longint latency_shortest[2] = '{0, 0};
  longint latency_longest[2] = '{0, 0};

  function automatic void count_latency(int word_rate, longint clocks);
    if (latency_words[word_rate] == 0 || clocks < latency_shortest[word_rate]) latency_shortest[word_rate] = clocks;
    if (latency_words[word_rate] == 0 || clocks > latency_longest[word_rate]) latency_longest[word_rate] = clocks;
    latency_words[word_rate]++;
  endfunction

  function automatic string latency_text(int word_rate);
    if (latency_words[word_rate] == 0) return "no words";
    return $sformatf("%0d words, %0d to %0d core clocks", latency_words[word_rate], latency_shortest[word_rate],
                     latency_longest[word_rate]);
  endfunction

  // Check serializer words in order
  always @(negedge clk_ser_out) begin : serializer_port
    if (bench_ready) begin
      if (judging && $isunknown(ser_valid)) fail("ser_valid is unknown");
      if (ser_valid === 1'b1) begin
        if (expected_word.size() == 0) begin
          fail($sformatf("ser_data %h given with no block in the loop", ser_data));
        end else begin
          bit [3:0] word;
          longint accepted;
          bit first;
          int word_rate;
          word = expected_word.pop_front();
          accepted = expected_edge.pop_front();
          first = expected_first.pop_front();
          word_rate = expected_rate.pop_front();
          count_latency(word_rate, core_edges - accepted - 1);
          if (ser_data !== word) begin
            fail($sformatf("word %0d: ser_data %b, model %b", words_checked, ser_data, word));
          end
          if (core_edges - accepted != 10) begin
            fail($sformatf("word %0d: latency %0d clocks, specified 9 after the accepting edge",
                           words_checked, core_edges - accepted - 1));
          end
          if (first && last_valid_ser_edge >= 0) begin
            int gap;
            gap = int'(ser_edges - last_valid_ser_edge);
            note($sformatf("valid output again %0d core clocks after the last word at the old rate", gap));
            if (gap > worst_switch_gap) worst_switch_gap = gap;
            if (gap > 64) fail($sformatf("switch gap of %0d core clocks, limit 64", gap));
          end
          words_checked++;
        end
        stream.push_back(ser_data);
        stream_edge.push_back(core_edges);
        last_valid_ser_edge = ser_edges;
      end
      if (loop_phase inside {PhaseRunning, PhaseSwitching} && expected_edge.size() > 0) begin
        if (core_edges - expected_edge[0] > 10) begin
          fail($sformatf("no ser_valid word for the block taken at clock %0d", expected_edge[0]));
          void'(expected_word.pop_front());
          void'(expected_edge.pop_front());
          void'(expected_first.pop_front());
          void'(expected_rate.pop_front());
        end
      end
    end
  end

  // AXI outputs before clk_ctl_out rises
  // Take them at the core clock's falling edge while clk_ctl_out is low, because core registers change
  // at the rising edge that clk_ctl_out shares.
  logic pre_awready;
  logic pre_wready;
  logic pre_bvalid;
  logic [1:0] pre_bresp;
  logic pre_arready;
  logic pre_rvalid;
  logic [31:0] pre_rdata;
  logic [1:0] pre_rresp;
  logic pre_irq;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit axi_reset_window = 1'b0;

  always @(negedge clk_smp_out) begin : axi_sampler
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
    pre_irq = irq;
    if (judging && core_rst_n === 1'b1) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq})) begin
        fail("an AXI control output or irq is unknown");
      end
      if (!axi_reset_window && axi_rvalid === 1'b1 && !read_outstanding) fail("axi_rvalid with no read");
      if (!axi_reset_window && axi_bvalid === 1'b1 && !write_outstanding) fail("axi_bvalid with no write");
    end
  end

  // AXI master tasks
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit take_response, output logic [1:0] response,
                           input int address_delay = 0, input int data_delay = 0);
    bit address_done;
    bit data_done;
    realtime start;
    int cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    start = $realtime;
    cycle = 0;
    @(negedge clk_ctl_out);
    axi_awvalid <= (address_delay == 0);
    axi_awaddr <= address;
    axi_awprot <= 3'(next_random(random_test));
    axi_wvalid <= (data_delay == 0);
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_bready <= take_response;
    while (!(address_done && data_done)) begin
      @(posedge clk_ctl_out);
      if (axi_awvalid === 1'b1 && pre_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid === 1'b1 && pre_wready === 1'b1) data_done = 1'b1;
      if (address_done && data_done) write_outstanding = 1'b1;
      @(negedge clk_ctl_out);
      cycle++;
      if (address_done) axi_awvalid <= 1'b0;
      else if (cycle >= address_delay) axi_awvalid <= 1'b1;
      if (data_done) axi_wvalid <= 1'b0;
      else if (cycle >= data_delay) axi_wvalid <= 1'b1;
      if ($realtime - start > 3000.0) fatal($sformatf("write to %h was not accepted", address));
    end
    if (!take_response) return;
    forever begin
      @(posedge clk_ctl_out);
      if (pre_bvalid === 1'b1) begin
        response = pre_bresp;
        write_outstanding = 1'b0;
        break;
      end
      if ($realtime - start > 3000.0) fatal($sformatf("write to %h got no response", address));
    end
    @(negedge clk_ctl_out);
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    realtime start;
    response = 2'bxx;
    data = 'x;
    start = $realtime;
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    axi_arprot <= 3'(next_random(random_test));
    axi_rready <= 1'b1;
    forever begin
      @(posedge clk_ctl_out);
      if (pre_arready === 1'b1) begin
        read_outstanding = 1'b1;
        break;
      end
      if ($realtime - start > 3000.0) fatal($sformatf("read of %h was not accepted", address));
    end
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b0;
    forever begin
      @(posedge clk_ctl_out);
      if (pre_rvalid === 1'b1) begin
        data = pre_rdata;
        response = pre_rresp;
        read_outstanding = 1'b0;
        break;
      end
      if ($realtime - start > 3000.0) fatal($sformatf("read of %h got no data", address));
    end
    @(negedge clk_ctl_out);
    axi_rready <= 1'b0;
  endtask

  // Register access and mirror
  task automatic before_write(input logic [15:0] address, input logic [31:0] data);
    logic [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    if (word_address == AddrCtrl) begin
      if (data[CtrlRun] && !reg_ctrl[CtrlRun]) begin
        start_gain = reg_gain;
        start_dither = data[CtrlDither];
        start_enables = reg_band_enable;
        start_r2 = reg_r2;
        for (int b = 0; b < MaxBands; b++) start_words[b] = (b < num_bands) ? running_word(b, rate) : '0;
        flush_expected(10);
        loop_phase = PhaseStarting;
      end
      if (!data[CtrlRun] && reg_ctrl[CtrlRun]) begin
        if (loop_phase == PhaseSwitching) stop_after_switch = 1'b1;
        else loop_phase = PhaseStopping;
      end
    end
    if (word_address == AddrSwitch && !switch_busy) begin
      if (int'(data[0]) != rate) begin
        switch_busy = 1'b1;
        switch_target = int'(data[0]);
        switch_applied = 1'b0;
        switch_stopped = 1'b0;
        stop_after_switch = 1'b0;
        switch_old_rate = rate;
        switch_old_plan = reg_plan[4 * rate +: 4];
        switch_new_plan = reg_plan[4 * switch_target +: 4];
        switch_gain = reg_gain;
        switch_enables = reg_band_enable;
        switch_r2 = reg_r2;
        switch_with_loop = (loop_phase == PhaseRunning);
        if (switch_with_loop) begin
          for (int b = 0; b < MaxBands; b++) switch_words[b] = (b < num_bands) ? running_word(b, switch_target) : '0;
          loop_phase = PhaseSwitching;
        end
      end
    end
  endtask

  task automatic after_write(input logic [15:0] address, input logic [31:0] data);
    logic [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    case (word_address)
      AddrCtrl: reg_ctrl = data[2:0];
      AddrIrqEnable: reg_irq_enable = data[4:0];
      AddrGain: reg_gain = data[15:0];
      AddrR2: reg_r2 = data[15:0];
      AddrYlimit: begin
        reg_ylimit = data[23:0];
        model.ylimit = longint'(data[23:0]);
      end
      AddrSwitch: reg_switch = data[0];
      AddrPlan: reg_plan = data[7:0];
      AddrBandEnable: reg_band_enable = data[MaxBands-1:0] & all_bands();
      AddrCapLength: reg_cap_length = data[9:0];
      default: begin
        if (word_address >= AddrCarrier && word_address < AddrCarrier + 4 * num_bands) begin
          int band;
          band = (word_address - AddrCarrier) / 4;
          reg_carrier[band] = data[15:0];
          if (loop_phase == PhaseRunning && !switch_busy) begin
            int position;
            position = data[8 * rate +: 8];
            ramp_request_block = model.block;
            check_request_block(ramp_request_block);
            model.request_ramp(band, table_word[band][rate][position], ramp_request_block);
          end else if (loop_phase == PhaseSwitching) begin
            retune_after_switch[band] = 1'b1;
          end
        end
      end
    endcase
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    before_write(address, data);
    axi_write(address, data, 4'hF, 1'b1, response);
    if (response !== Okay) fail($sformatf("write of %h to %h: response %b, expected OKAY", data, address, response));
    after_write(address, data);
  endtask

  task automatic reg_write_error(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, 1'b1, response);
    if (response !== SlaveError) begin
      fail($sformatf("write of %h to %h with strobes %b: response %b, expected SLVERR", data, address, strobe, response));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== Okay) fail($sformatf("read of %h: response %b, expected OKAY", address, response));
  endtask

  task automatic reg_read_error(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== SlaveError) fail($sformatf("read of %h: response %b, expected SLVERR", address, response));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic reg_check_bit(input logic [15:0] address, input int position, input bit expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data[position] !== expected) fail($sformatf("%s reads %b, expected %b", name, data[position], expected));
  endtask

  function automatic logic [31:0] mirror_value(logic [15:0] address);
    case (address)
      AddrCtrl: return {29'b0, reg_ctrl};
      AddrIrqEnable: return {27'b0, reg_irq_enable};
      AddrGain: return {16'b0, reg_gain};
      AddrR2: return {16'b0, reg_r2};
      AddrYlimit: return {8'b0, reg_ylimit};
      AddrSwitch: return {31'b0, reg_switch};
      AddrPlan: return {24'b0, reg_plan};
      AddrBandEnable: return 32'(reg_band_enable);
      AddrCapLength: return {22'b0, reg_cap_length};
      default: begin
        if (address >= AddrCarrier && address < AddrCarrier + 4 * num_bands) begin
          return {16'b0, reg_carrier[(address - AddrCarrier) / 4]};
        end
        return 'x;
      end
    endcase
  endfunction

  task automatic check_control_registers();
    reg_check(AddrIrqEnable, mirror_value(AddrIrqEnable), "IRQ_ENABLE");
    reg_check(AddrGain, mirror_value(AddrGain), "GAIN");
    reg_check(AddrR2, mirror_value(AddrR2), "R2");
    reg_check(AddrYlimit, mirror_value(AddrYlimit), "YLIMIT");
    reg_check(AddrPlan, mirror_value(AddrPlan), "PLAN");
    reg_check(AddrBandEnable, mirror_value(AddrBandEnable), "BAND_EN");
    reg_check(AddrCapLength, mirror_value(AddrCapLength), "CAP_LENGTH");
    for (int b = 0; b < num_bands; b++) begin
      reg_check(16'(AddrCarrier + 4 * b), mirror_value(16'(AddrCarrier + 4 * b)), $sformatf("CARRIER[%0d]", b));
    end
  endtask

  task automatic check_reset_values();
    reg_check(AddrId, id_value, "ID");
    reg_check(AddrCtrl, 32'h0, "CTRL");
    reg_check(AddrStatus, 32'h0, "STATUS");
    reg_check(AddrIrqStatus, 32'h0, "IRQ_STATUS");
    reg_check(AddrSwitch, 32'h0, "SWITCH");
    reg_check(AddrSatCount, 32'h0, "SAT_COUNT");
    reg_check(AddrUnderrunCount, 32'h0, "UNDERRUN_COUNT");
    reg_check(AddrCapCount, 32'h0, "CAP_COUNT");
    reg_check(AddrSlotValid, 32'h0, "SLOT_VALID");
    check_control_registers();
  endtask

  // Coefficient tables
  task automatic coefficient_write(input int band, input int bank, input int word, input bit [63:0] value);
    reg_write(coefficient_address(band, bank, word, 0), value[31:0]);
    reg_write(coefficient_address(band, bank, word, 1), value[63:32]);
    table_word[band][bank][word] = value;
    table_known[band][bank][word] = 1'b1;
  endtask

  task automatic coefficient_check(input int band, input int bank, input int word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(coefficient_address(band, bank, word, 0), low);
    reg_read(coefficient_address(band, bank, word, 1), high);
    if ({high, low} !== table_word[band][bank][word]) begin
      fail($sformatf("coefficient band %0d bank %0d word %0d reads %h, expected %h",
                     band, bank, word, {high, low}, table_word[band][bank][word]));
    end
  endtask

  // Load a carrier plan
  task automatic load_plan(input int positions_a[MaxBands], input int positions_b[MaxBands]);
    for (int b = 0; b < num_bands; b++) begin
      coefficient_write(b, 0, positions_a[b], reference_word(positions_a[b], 0));
      coefficient_write(b, 1, positions_b[b], reference_word(positions_b[b], 1));
      reg_write(16'(AddrCarrier + 4 * b), {16'b0, 8'(positions_b[b]), 8'(positions_a[b])});
    end
  endtask

  // Wait tasks
  task automatic wait_core(input int clocks);
    repeat (clocks) @(negedge clk_smp_out);
  endtask

  task automatic wait_blocks(input longint count);
    longint target;
    target = blocks_taken + count;
    while (blocks_taken < target) @(negedge clk_smp_out);
  endtask

  task automatic wait_taken(input longint total);
    while (blocks_taken < total) @(negedge clk_smp_out);
  endtask

  task automatic wait_model_block(input longint block_index);
    while (model.block < block_index) @(negedge clk_smp_out);
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) @(negedge clk_ctl_out);
  endtask

  task automatic wait_phase(input loop_phase_t phase, input real limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (loop_phase != phase) begin
      @(negedge clk_smp_out);
      if ($realtime - start > limit_ns) fatal($sformatf("timed out waiting for %s", what));
    end
  endtask

  task automatic wait_status(input int position, input bit value, input real limit_ns, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(AddrStatus, data);
      if (data[position] === value) return;
      if ($realtime - start > limit_ns) fatal($sformatf("timed out waiting for %s", what));
    end
  endtask

  // Wait for the switch save
  task automatic wait_save(input real limit_ns);
    realtime start;
    start = $realtime;
    while (!switch_stopped || expected_word.size() > 0) begin
      @(negedge clk_smp_out);
      if ($realtime - start > limit_ns) fatal("timed out waiting for the loop to drain for a switch");
    end
  endtask

  task automatic check_irq(input bit expected, input string what);
    wait_ctl(2);
    @(negedge clk_smp_out);
    if (pre_irq !== expected) fail($sformatf("irq is %b, expected %b (%s)", pre_irq, expected, what));
  endtask

  // Check SAT_COUNT after a stop
  // Allow the last blocks around the stop either way, because their words can leave before their events
  // are counted and a dropped block can still count.
  task automatic check_stopped_count(input string name);
    logic [31:0] data;
    longint last_given;
    longint low;
    longint high;
    last_given = model.block - 1 - longint'(expected_word.size());
    low = model.count_at(last_given - 4);
    high = model.count_at((last_given + 3 < model.block - 1) ? last_given + 3 : model.block - 1);
    reg_read(AddrSatCount, data);
    if (longint'(data) < low || longint'(data) > high) begin
      fail($sformatf("%s reads %0d, model %0d to %0d", name, data, low, high));
    end
  endtask

  // Loop control
  task automatic start_loop(input bit dither_on);
    note("start the loop");
    reg_write(AddrCtrl, {29'b0, 1'b0, dither_on, 1'b1});
    wait_phase(PhaseRunning, 4000.0, "smp_ready after RUN");
  endtask

  task automatic stop_loop();
    note("stop the loop");
    reg_write(AddrCtrl, {30'b0, reg_ctrl[CtrlDither], 1'b0});
    wait_phase(PhaseIdle, 200.0, "smp_ready to fall after RUN is cleared");
    wait_core(16);
  endtask

  task automatic wait_switch_done(input real limit_ns);
    wait_status(StatusSwitchBusy, 1'b0, limit_ns, "the end of the switch");
    if (loop_phase == PhaseSwitching && !stop_after_switch) begin
      wait_phase(PhaseRunning, 400.0, "smp_ready after the switch");
    end
    if (!switch_applied && switch_busy) begin
      if (switch_with_loop) model.save(switch_old_rate, switch_old_plan);
      if (loop_phase == PhaseSwitching) loop_phase = PhaseIdle;
      rate = switch_target;
    end
    switch_busy = 1'b0;
    reg_check_bit(AddrStatus, StatusRate, 1'(rate), "STATUS.RATE after the switch");
  endtask

  task automatic switch_rate(input int target);
    note($sformatf("switch to rate %s", target ? "B" : "A"));
    reg_write(AddrSwitch, 32'(target));
  endtask

  task automatic check_core_period(input int expected_rate);
    real period;
    real expected;
    measure_core_period(period);
    expected = expected_rate ? PeriodB : period_a;
    if (period < expected * 0.99 || period > expected * 1.01) begin
      fail($sformatf("core clock period %0.4f ns, expected %0.4f ns at rate %s", period, expected,
                     expected_rate ? "B" : "A"));
    end
  endtask

  // Snapshot memories
  task automatic check_slot(input int slot_rate, input int plan, input int lanes = 32);
    bit [1023:0] vector;
    logic [31:0] data;
    vector = model.slot_data[slot_rate][plan];
    for (int l = 0; l < lanes; l++) begin
      int word;
      int lane;
      word = l / 8;
      lane = l % 8;
      reg_read(16'(32'hC000 + 32'h800 * slot_rate + 32 * (4 * plan + word) + 4 * lane), data);
      vector[256 * word + 32 * lane +: 32] = data;
    end
    if (vector !== model.slot_data[slot_rate][plan]) begin
      for (int w = 0; w < 32; w++) begin
        if (vector[32 * w +: 32] !== model.slot_data[slot_rate][plan][32 * w +: 32]) begin
          fail($sformatf("snapshot rate %0d plan %0d bits %0d+: %h, model %h", slot_rate, plan, 32 * w,
                         vector[32 * w +: 32], model.slot_data[slot_rate][plan][32 * w +: 32]));
        end
      end
    end
  endtask

  // Reset tasks and checks
  realtime core_reset_fall = 0;
  realtime core_reset_rise = 0;
  realtime axi_reset_fall = 0;
  bit core_reset_window = 1'b0;
  longint fab_reset_fall_cycle = -100;
  longint fab_reset_rise_cycle = -100;

  // Count core clock edges after the fall of core_rst_n
  // core_rst_n falls after the block has sampled it in its time step, so the edges that count are those
  // after the fall's time.
  int core_reset_edges = 0;

  always @(posedge clk_smp_out) begin : core_reset_count
    if (core_reset_window && core_rst_n === 1'b0 && $realtime > core_reset_fall) core_reset_edges++;
  end

  // Check the ports in core reset
  // smp_ready is low from edge 3, the AXI ready outputs and irq from edge 4 (R1). clk_ctl_out is low after
  // edge 3, high after edges 4 and 6 (R2, at which the registers clear) and low from edge 7.
  always @(negedge clk_smp_out) begin : core_reset_checks
    if (judging && core_rst_n === 1'b0 && core_reset_edges >= 3) begin
      if (smp_ready !== 1'b0) fail($sformatf("smp_ready is not low in core reset, after core clock edge %0d", core_reset_edges));
      if ($realtime - core_reset_fall > 4.0 && ser_valid !== 1'b0) fail("ser_valid is not low in core reset");
      if (clk_ctl_out !== 1'(core_reset_edges == 4 || core_reset_edges == 6)) begin
        fail($sformatf("clk_ctl_out is %b after core clock edge %0d of the core reset", clk_ctl_out, core_reset_edges));
      end
      if (core_reset_edges >= 4 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
        fail($sformatf("an AXI ready is high in core reset, after core clock edge %0d", core_reset_edges));
      end
      if (core_reset_edges >= 4 && irq !== 1'b0) fail($sformatf("irq is not low in core reset, after core clock edge %0d", core_reset_edges));
    end
  end

  // Keep a waiting response until it is taken
  // A core reset alone leaves the channels alone, so only an AXI reset may withdraw a response.
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;
  logic [1:0] waiting_bresp;
  logic [31:0] waiting_rdata;
  logic [1:0] waiting_rresp;

  always @(posedge clk_ctl_out) begin : response_waiting
    write_waiting = pre_bvalid === 1'b1 && axi_bready !== 1'b1;
    waiting_bresp = pre_bresp;
    read_waiting = pre_rvalid === 1'b1 && axi_rready !== 1'b1;
    waiting_rdata = pre_rdata;
    waiting_rresp = pre_rresp;
  end

  always @(negedge clk_smp_out) begin : response_hold
    if (axi_reset_window || axi_aresetn !== 1'b1) begin
      write_waiting = 1'b0;
      read_waiting = 1'b0;
    end
    if (judging && write_waiting && {axi_bvalid, axi_bresp} !== {1'b1, waiting_bresp}) begin
      fail($sformatf("a waiting write response changed before it was taken: bvalid %b bresp %b", axi_bvalid, axi_bresp));
      write_waiting = 1'b0;
    end
    if (judging && read_waiting && {axi_rvalid, axi_rdata, axi_rresp} !== {1'b1, waiting_rdata, waiting_rresp}) begin
      fail($sformatf("a waiting read response changed before it was taken: rvalid %b rdata %h rresp %b", axi_rvalid,
                     axi_rdata, axi_rresp));
      read_waiting = 1'b0;
    end
  end

  // Core reset with the AXI master running on
  // The master keeps its open transfers: a write response that waits is taken four clk_ctl_out edges after
  // the release, and a read response whenever it comes. The first read after the release runs beside them.
  logic [31:0] answered_data;
  logic [1:0] answered_response;
  realtime answered_time;
  bit first_read_taken = 1'b0;

  task automatic core_reset(input real length);
    note($sformatf("core reset for %0.3f ns", length));
    loop_phase = PhaseReset;
    core_reset_window = 1'b1;
    core_reset_fall = $realtime;
    core_reset_edges = 0;
    first_read_taken = 1'b0;
    core_rst_n <= 1'b0;
    fork
      begin
        #(length);
        core_rst_n = 1'b1;
        core_reset_rise = $realtime;
        flush_expected(1000);
        reset_mirror();
        model.clear_slots();
        reg_ctrl = '0;
        loop_phase = PhaseIdle;
        after_core_reset_access();
      end
      if (write_outstanding) begin
        wait (core_rst_n === 1'b1);
        repeat (4) @(posedge clk_ctl_out);
        @(negedge clk_ctl_out);
        axi_bready <= 1'b1;
        take_open_response(1'b1);
        @(negedge clk_ctl_out);
        axi_bready <= 1'b0;
      end
      if (read_outstanding) take_open_response(1'b0);
    join
    core_reset_window = 1'b0;
  endtask

  // Take the response of a transfer that a core reset met
  task automatic take_open_response(input bit is_write);
    int edges_after;
    edges_after = 0;
    forever begin
      @(posedge clk_ctl_out);

      // Fail a read that is still open when the slave takes the next one, since it answers in order
      if (!is_write && first_read_taken) begin
        fail("the read that the core reset met got no response before the next read was taken");
        return;
      end
      if (is_write ? pre_bvalid === 1'b1 : (pre_rvalid === 1'b1 && axi_rready === 1'b1)) begin
        answered_time = $realtime;
        answered_data = pre_rdata;
        answered_response = is_write ? pre_bresp : pre_rresp;
        if (is_write) write_outstanding = 1'b0;
        else read_outstanding = 1'b0;
        note($sformatf("the %s that the core reset met is answered, %s %b", is_write ? "write" : "read",
                       is_write ? "response" : $sformatf("data %h response", answered_data), answered_response));
        if (answered_response !== Okay) begin
          fail($sformatf("the %s that the core reset met was answered with %b", is_write ? "write" : "read", answered_response));
        end
        return;
      end
      if (core_rst_n === 1'b1) edges_after++;
      if (edges_after > 12) begin
        fail($sformatf("the %s that the core reset met got no response", is_write ? "write" : "read"));
        if (is_write) write_outstanding = 1'b0;
        else read_outstanding = 1'b0;
        return;
      end
    end
  endtask

  // Read right after core reset
  task automatic after_core_reset_access();
    logic [31:0] data;
    logic [1:0] response;
    realtime accepted;
    realtime hold;
    int edges;
    axi_arvalid = 1'b1;
    axi_araddr = AddrId;
    axi_rready = 1'b1;
    edges = 0;
    forever begin
      @(posedge clk_ctl_out);
      edges++;
      if (pre_arready === 1'b1) break;
      if ($realtime - core_reset_rise > 200.0) fatal("no AXI read was accepted after the core reset");
    end
    accepted = $realtime;
    first_read_taken = 1'b1;
    read_outstanding = 1'b1;
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b0;
    forever begin
      @(posedge clk_ctl_out);
      if (pre_rvalid === 1'b1) break;
    end
    read_outstanding = 1'b0;
    data = pre_rdata;
    response = pre_rresp;
    @(negedge clk_ctl_out);
    axi_rready <= 1'b0;
    hold = accepted - core_reset_rise;
    note($sformatf("first AXI read accepted %0.3f ns after core_rst_n rose, at clk_ctl_out edge %0d", hold, edges));
    if (hold < 16 * period_a) fail("the AXI slave accepted a read before the 16-clock core hold ended");
    if (edges != 11) fail($sformatf("the first transfer after core reset completed at clk_ctl_out edge %0d, specified 11", edges));
    if (response !== Okay || data !== id_value) fail($sformatf("ID after core reset: %h response %b", data, response));
  endtask

  task automatic axi_reset(input int cycles);
    note($sformatf("AXI reset for %0d clk_ctl periods", cycles));
    @(negedge clk_ctl_out);
    axi_aresetn <= 1'b0;
    axi_reset_window = 1'b1;
    repeat (cycles) @(negedge clk_ctl_out);
    axi_aresetn <= 1'b1;
  endtask

  // Check the AXI reset
  task automatic axi_reset_checks(input int cycles);
    int count;
    count = 0;
    repeat (cycles + 3) begin
      @(posedge clk_ctl_out);
      count++;
      if (count >= 5 && (pre_arready === 1'b1 || pre_awready === 1'b1 || pre_wready === 1'b1)) begin
        fail("an AXI ready is high in AXI reset");
      end
      if (count >= 5 && (pre_rvalid === 1'b1 || pre_bvalid === 1'b1)) fail("an AXI response is pending in AXI reset");
    end
  endtask

  task automatic fab_reset(input int cycles);
    note($sformatf("observation reset for %0d clk_fab periods", cycles));
    @(negedge clk_fab);
    fab_rst_n = 1'b0;
    fab_reset_fall_cycle = fab_cycle;
    repeat (cycles) @(negedge clk_fab);
    fab_rst_n = 1'b1;
    fab_reset_rise_cycle = fab_cycle;
  endtask

  // Observation bus check
  bit obs_on = 1'b0;
  int obs_valid_percent = 50;
  bit obs_history_valid[4];
  logic [511:0] obs_history_data[4];
  longint obs_words_checked = 0;

  always @(negedge clk_fab) begin : observation_port
    longint m;
    bit strict;
    bit quiet;
    bit expected_valid;
    logic [511:0] expected_data;
    m = fab_cycle;
    expected_valid = obs_history_valid[(m + 2) % 4];
    expected_data = obs_history_data[(m + 2) % 4];
    quiet = (m >= fab_reset_fall_cycle + 3) && (m <= fab_reset_rise_cycle + 2 || fab_rst_n === 1'b0);
    strict = !quiet && (m >= fab_reset_rise_cycle + 4) && (fab_rst_n === 1'b1 || m <= fab_reset_fall_cycle + 1);
    if (judging && m > 4) begin
      if ($isunknown(obs_out_valid)) fail("obs_out_valid is unknown");
      if (quiet && obs_out_valid !== 1'b0) fail("obs_out_valid is high in or right after fab_rst_n");
      if (strict && obs_out_valid !== expected_valid) begin
        fail($sformatf("obs_out_valid %b, expected %b", obs_out_valid, expected_valid));
      end
      if (obs_out_valid === 1'b1) begin
        if (!expected_valid) fail("obs_out_valid high two cycles after an invalid input");
        else if (obs_out_data !== expected_data) fail("obs_out_data differs from obs_in_data two cycles earlier");
        else obs_words_checked++;
      end
    end
    if (obs_on && next_random(random_obs) % 100 < obs_valid_percent) obs_in_valid = 1'b1;
    else obs_in_valid = 1'b0;
    for (int i = 0; i < 16; i++) obs_in_data[32 * i +: 32] = next_random(random_obs);
    obs_history_valid[m % 4] = obs_in_valid;
    obs_history_data[m % 4] = obs_in_data;
  end

  int model_error = 0;

  // Bring-up after power-on
  task automatic bring_up();
    logic [31:0] data;
    logic [1:0] response;
    #(CoreResetLength + 10.0);
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    fab_rst_n = 1'b1;
    fab_reset_rise_cycle = fab_cycle;
    core_reset_rise = $realtime;
    axi_read(AddrId, data, response);
    id_value = data;
    if (response !== Okay || data[31:8] !== 24'h434401 || data[7:0] < 1 || data[7:0] > 5) begin
      fail($sformatf("ID reads %h with response %b", data, response));
      num_bands = 4;
    end else begin
      num_bands = int'(data[7:0]);
    end
    note($sformatf("ID %h, %0d bands", data, num_bands));
    model = new(num_bands);
    if ($value$plusargs("model_error=%d", model_error)) begin
      model.input_error = longint'(model_error);
      note($sformatf("model inputs off by %0d", model_error));
    end
    reset_mirror();
    for (int b = 0; b < MaxBands; b++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 256; word++) table_known[b][bank][word] = 1'b0;
      end
    end
    bench_ready = 1'b1;
    judging = 1'b1;
  endtask

  // Standard plans
  int plan_a[MaxBands] = '{30, 85, 140, 195, 240};
  int plan_b[MaxBands] = '{25, 70, 115, 160, 205};

  // Tone on one band
  function automatic void set_band_tone(int band);
    int positions[MaxBands];
    positions = plan_a;
    positions[0] = plan_a[band];
    set_tones(positions, 1);
  endfunction

  task automatic standard_setup(input real level);
    load_plan(plan_a, plan_b);
    set_tones(plan_a, num_bands);
    amplitude = level;
  endtask

  // Sustained workload
  task automatic run_workload();
    longint first_edge;
    longint first_transfers;
    longint clocks;
    longint samples;
    real per_clock;
    realtime window_start;
    standard_setup(0.4);

    // Run every band
    if (tone_count != num_bands) fail("bench error: the workload does not give every band a tone");
    reg_check(AddrBandEnable, 32'(all_bands()), "BAND_EN of the workload");
    note($sformatf("%0d bands enabled, each with a tone at its carrier", num_bands));
    source_on = 1'b1;
    obs_on = 1'b1;
    obs_valid_percent = 100;
    start_loop(1'b1);
    wait_blocks(64);
    window_start = $realtime;
    first_edge = core_edges;
    first_transfers = transfers;
    wait_core(1024);
    clocks = core_edges - first_edge;
    samples = 4 * (transfers - first_transfers);
    per_clock = real'(samples) / real'(clocks);
    $display("FIGURE samples_per_clock %0.3f", per_clock);
    $display("FIGURE steady_start_ns %0.3f", window_start);
    $display("FIGURE steady_end_ns %0.3f", $realtime);
    if (per_clock < 4.0) fail($sformatf("throughput %0.3f samples per clock, specified 4", per_clock));
    reg_check(AddrUnderrunCount, 32'h0, "UNDERRUN_COUNT under full load");
    stop_loop();
    reg_check(AddrSatCount, 32'(model.saturation_count), "SAT_COUNT");
    reg_check(AddrUnderrunCount, 32'(model.underrun_count), "UNDERRUN_COUNT");
    note($sformatf("%0d saturation events in the workload, %0d observation words checked",
                   model.event_blocks, obs_words_checked));
    obs_on = 1'b0;
  endtask

  // Bubbles and back-pressure
  task automatic run_stalls();
    logic [31:0] data;
    standard_setup(0.35);
    reg_write(AddrR2, 32'h3FF8);
    reg_write(AddrGain, 32'h9000);
    reg_write(AddrBandEnable, 32'(all_bands() & ~(1 << 1)));
    reg_write(AddrIrqEnable, 32'h1 << FlagUnderrun);
    source_on = 1'b1;
    bubble_percent = 25;
    start_loop(1'b1);
    wait_blocks(150);

    // Take one zero block in each phase of clk_ctl, because the flag must see a two-clock event.
    note("single zero blocks");
    bubble_percent = 0;
    wait_blocks(12);
    // Wait on rising edges, because the port drives on falling edges and a falling-edge wait would race it.
    for (int phase = 0; phase < 2; phase++) begin
      reg_write(AddrIrqStatus, 32'h1 << FlagUnderrun);
      reg_check_bit(AddrIrqStatus, FlagUnderrun, 1'b0, "IRQ_STATUS.UNDERRUN before a single zero block");
      repeat (phase) @(posedge clk_smp_out);
      single_bubble = 1'b1;
      wait_core(12);
      reg_check_bit(AddrIrqStatus, FlagUnderrun, 1'b1, $sformatf("IRQ_STATUS.UNDERRUN after a single zero block in phase %0d", phase));
    end
    bubble_percent = 25;
    wait_blocks(20);
    stop_loop();
    reg_check(AddrUnderrunCount, 32'(model.underrun_count), "UNDERRUN_COUNT after bubbles");
    reg_check_bit(AddrIrqStatus, FlagUnderrun, 1'b1, "IRQ_STATUS.UNDERRUN");
    check_irq(1'b1, "underrun enabled");
    reg_write(AddrIrqStatus, 32'h1 << FlagUnderrun);
    reg_check_bit(AddrIrqStatus, FlagUnderrun, 1'b0, "IRQ_STATUS.UNDERRUN after W1C");
    check_irq(1'b0, "underrun cleared");
    bubble_percent = 50;
    start_loop(1'b1);
    reg_read(AddrUnderrunCount, data);
    if (data > 32'(model.underrun_count)) fail("UNDERRUN_COUNT was not cleared at the start");
    wait_blocks(60);

    note("switch to rate B with bubbles");
    bubble_percent = 10;
    switch_rate(1);
    wait_switch_done(4000.0);
    wait_blocks(100);
    source_on = 1'b0;
    wait_blocks(30);
    source_on = 1'b1;
    bubble_percent = 30;
    wait_blocks(60);
    stop_loop();
    reg_check_bit(AddrStatus, StatusRunning, 1'b0, "STATUS.RUNNING after the stop");
    reg_check(AddrUnderrunCount, 32'(model.underrun_count), "UNDERRUN_COUNT at rate B");
    reg_check(AddrSatCount, 32'(model.saturation_count), "SAT_COUNT");
  endtask

  // Retune and ramp run
  task automatic run_retune();
    logic [31:0] data;
    bit [63:0] base;
    bit [63:0] base_last;
    int position_first;
    int position_second;
    int position_last;
    int last;
    longint done_block;
    standard_setup(0.4);
    position_first = plan_a[0] + 1;
    position_second = plan_a[0] + 2;
    base = table_word[0][0][plan_a[0]];
    coefficient_write(0, 0, position_first, offset_word(base, 10, -6, 3, 0));
    coefficient_write(0, 0, position_second, offset_word(base, 8, -6, 3, 0));
    last = num_bands - 1;
    position_last = plan_a[last] + 1;
    base_last = table_word[last][0][plan_a[last]];
    if (last > 0) coefficient_write(last, 0, position_last, offset_word(base_last, -3, 4, 0, -2));
    reg_write(AddrIrqEnable, 32'h1 << FlagRampDone);
    source_on = 1'b1;
    start_loop(1'b1);
    wait_model_block(300);

    note("retune band 0, then rewrite its table word at once, which the ramp must not use");
    reg_write(AddrCarrier, {16'b0, 8'(plan_b[0]), 8'(position_first)});
    coefficient_write(0, 0, position_first, offset_word(base, -100, 100, 0, 0));
    reg_check_bit(AddrStatus, StatusRampBusy, 1'b1, "STATUS.RAMP_BUSY during the ramp");

    // Step the last band once, on the block of band 0's last step, so that both swap on one block.
    if (last > 0) begin
      wait_model_block(RampPeriod + 300);
      note($sformatf("retune band %0d one period later and rewrite its table word at once", last));
      reg_write(16'(AddrCarrier + 4 * last), {16'b0, 8'(plan_b[last]), 8'(position_last)});
      coefficient_write(last, 0, position_last, offset_word(base_last, 100, -100, 0, 0));
    end
    wait_model_block(RampPeriod * 2 + 300);
    if (model.swap_count != 1) fail($sformatf("model made %0d swaps by block %0d", model.swap_count, model.block));

    note("replace the ramp's target");
    reg_write(AddrCarrier, {16'b0, 8'(plan_b[0]), 8'(position_second)});
    wait_model_block(RampPeriod * 2 + 500);
    note("request a switch during the ramp");
    switch_rate(1);
    wait_model_block(RampPeriod * 3 - 100);
    reg_read(AddrStatus, data);
    if (data[StatusRampBusy] !== 1'b1) fail("STATUS.RAMP_BUSY fell before the last step");
    if (data[StatusRate] !== 1'b0) fail("the switch started during the ramp");
    if (data[StatusSwitchBusy] !== 1'b1) fail("STATUS.SWITCH_BUSY is low while a switch waits for the ramp");
    reg_check_bit(AddrIrqStatus, FlagRampDone, 1'b0, "IRQ_STATUS.RAMP_DONE before the last step");
    check_irq(1'b0, "ramp not done");
    if (switch_stopped) fail("smp_ready fell for the switch before the ramp ended");

    // Clear RUN only once the ramp has ended, so that the switch is under way and not waiting.
    wait_model_block(RampPeriod * 3 + 40);
    note("clear RUN while the switch prepares");
    reg_write(AddrCtrl, 32'h2);
    wait_switch_done(4000.0);
    wait_phase(PhaseIdle, 400.0, "the loop to stop after the switch");
    done_block = model.ramp_done_block;
    note($sformatf("ramp ended at block %0d after %0d swaps, and the switch stopped the input at block %0d",
                   done_block, model.swap_count, switch_stop_block));
    if (done_block != RampPeriod * 3) fail($sformatf("model ramp ended at block %0d", done_block));
    if (model.swap_count != 2 || model.ramp_done_count != ((last > 0) ? 2 : 1)) begin
      fail($sformatf("bench error: the model made %0d swaps and ended %0d ramps", model.swap_count, model.ramp_done_count));
    end
    if (switch_stop_block < done_block) fail("the switch stopped the input before the ramp ended");
    reg_check_bit(AddrIrqStatus, FlagRampDone, 1'b1, "IRQ_STATUS.RAMP_DONE");
    reg_check_bit(AddrStatus, StatusRampBusy, 1'b0, "STATUS.RAMP_BUSY after the ramp");
    check_irq(1'b1, "ramp done enabled");
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b1, "IRQ_STATUS.SWITCH_DONE");
    wait_core(16);
    reg_check_bit(AddrStatus, StatusRunning, 1'b0, "STATUS.RUNNING after a switch with RUN cleared");
    reg_check(AddrSatCount, 32'(model.saturation_count), "SAT_COUNT");
  endtask

  // Saturation, restart and recovery
  localparam int NormalBlocks = 150;
  localparam int OverloadBlocks = 200;
  localparam int RecoveryBlocks = 450;

  // Move the overload between bands
  function automatic void set_overload_tone(int block_index);
    set_band_tone((block_index < NormalBlocks + OverloadBlocks / 2) ? 0 : num_bands - 1);
  endfunction

  // Choose YLIMIT in the model
  function automatic bit [23:0] choose_ylimit(bit [15:0] gain, bit [63:0] words[MaxBands]);
    dsm_reference trial;
    for (int limit = 32'h14000; limit <= 32'h30000; limit += 32'h2000) begin
      longint normal_events;
      longint overload_restarts;
      longint last_event;
      trial = new(num_bands);
      trial.ylimit = limit;
      trial.start(gain, 1'b1, all_bands(), 16'h3FFC, words);
      for (int k = 0; k < NormalBlocks + OverloadBlocks + RecoveryBlocks; k++) begin
        if (k < NormalBlocks || k >= NormalBlocks + OverloadBlocks) begin
          void'(trial.process_block(1'b1, tone_block(k, num_bands, 0.3)));
        end else begin
          set_overload_tone(k);
          void'(trial.process_block(1'b1, tone_block(k, 1, 1.0)));
          set_tones(plan_a, num_bands);
        end
        if (k == NormalBlocks - 1) normal_events = trial.event_blocks;
        if (k == NormalBlocks + OverloadBlocks - 1) overload_restarts = trial.restart_count;
      end
      last_event = trial.last_event_block;
      if (normal_events == 0 && overload_restarts >= 3 && last_event < NormalBlocks + OverloadBlocks + RecoveryBlocks - 300) begin
        return 24'(limit);
      end
    end
    fail("bench error: no YLIMIT separates the overload from normal traffic");
    return 24'h20000;
  endfunction

  task automatic run_saturation();
    logic [31:0] data;
    longint events_before;
    bit [63:0] words[MaxBands];
    bit [23:0] limit;
    standard_setup(0.3);
    for (int b = 0; b < MaxBands; b++) words[b] = (b < num_bands) ? table_word[b][0][plan_a[b]] : '0;
    limit = choose_ylimit(16'hF000, words);
    note($sformatf("YLIMIT %h", limit));
    reg_write(AddrGain, 32'hF000);
    reg_write(AddrYlimit, 32'(limit));
    reg_write(AddrIrqEnable, 32'h1 << FlagSaturation);
    source_on = 1'b1;
    start_loop(1'b1);
    wait_taken(NormalBlocks - 20);
    reg_check(AddrSatCount, 32'(model.saturation_count), "SAT_COUNT before the overload");
    reg_check_bit(AddrIrqStatus, FlagSaturation, 1'(model.event_blocks != 0), "IRQ_STATUS.SATURATION before the overload");
    wait_taken(NormalBlocks);
    note($sformatf("%0d events at normal level, then an overload with one full-scale tone on band 0's carrier", model.event_blocks));
    set_overload_tone(NormalBlocks);
    amplitude = 1.0;
    wait_taken(NormalBlocks + OverloadBlocks / 2);
    note($sformatf("%0d restarts, and the overload moves to band %0d's carrier", model.restart_count, num_bands - 1));
    set_overload_tone(NormalBlocks + OverloadBlocks / 2);
    wait_taken(NormalBlocks + OverloadBlocks);
    set_tones(plan_a, num_bands);
    amplitude = 0.3;
    wait_taken(NormalBlocks + OverloadBlocks + RecoveryBlocks - 200);
    note($sformatf("%0d event blocks, %0d restarts, last event in block %0d, peak |Y| %0.3f",
                   model.event_blocks, model.restart_count, model.last_event_block, model.peak_y / 131072.0));
    if (model.restart_count == 0) fail("bench error: the overload started no restart");
    if (model.last_event_block > model.block - 100) fail("bench error: the loop has not recovered in the model");
    reg_check(AddrSatCount, 32'(model.saturation_count), "SAT_COUNT after the overload");
    reg_check_bit(AddrIrqStatus, FlagSaturation, 1'b1, "IRQ_STATUS.SATURATION");
    check_irq(1'b1, "saturation enabled");
    reg_write(AddrIrqStatus, 32'h1 << FlagSaturation);
    events_before = model.event_blocks;
    wait_blocks(100);
    if (model.event_blocks != events_before) fail("bench error: events after the recovery");
    reg_check_bit(AddrIrqStatus, FlagSaturation, 1'b0, "IRQ_STATUS.SATURATION after recovery");
    check_irq(1'b0, "saturation cleared");
    stop_loop();
    reg_check(AddrSatCount, 32'(model.saturation_count), "SAT_COUNT at the end of the overload");

    // Clamp each band alone
    reg_write(AddrR2, 32'h4200);
    reg_write(AddrYlimit, 32'hFF_FFFF);
    for (int pass = 0; pass <= num_bands; pass++) begin
      bit [MaxBands-1:0] enables;
      enables = (pass < num_bands) ? MaxBands'(1 << pass) : all_bands();
      if (num_bands == 1 && pass == 0) continue;
      note($sformatf("state clamps with a pole radius above one, bands %b enabled", enables));
      reg_write(AddrBandEnable, 32'(enables));
      start_loop(1'b1);
      reg_read(AddrSatCount, data);
      if (data > 32'(model.saturation_count)) fail("SAT_COUNT was not cleared at the start");
      wait_blocks(200);
      note($sformatf("%0d clamp blocks, %0d event blocks, %0d restarts",
                     model.clamp_blocks, model.event_blocks, model.restart_count));
      if (model.clamp_blocks == 0) fail("bench error: no state clamped");
      stop_loop();
      reg_check(AddrSatCount, 32'(model.saturation_count), "SAT_COUNT after the clamps");
      reg_read(AddrStatus, data);
      if (data[StatusRunning] !== 1'b0) fail("STATUS.RUNNING after the stop");
    end
  endtask

  // Registers, windows and contention
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_gain;
    logic [1:0] read_response;
    logic [1:0] write_response;
    longint read_done;
    longint write_done;
    logic [15:0] rw_addresses[$];
    logic [31:0] rw_masks[$];
    logic [15:0] ro_addresses[$];
    logic [15:0] outside[$];

    note("reset values");
    check_reset_values();

    note("read-write registers");
    rw_addresses = '{AddrIrqEnable, AddrGain, AddrR2, AddrYlimit, AddrPlan, AddrBandEnable, AddrCapLength};
    rw_masks = '{32'h1F, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hFF, 32'(all_bands()), 32'h3FF};
    for (int b = 0; b < num_bands; b++) begin
      rw_addresses.push_back(16'(AddrCarrier + 4 * b));
      rw_masks.push_back(32'hFFFF);
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (rw_addresses[i]) begin
        data = next_random(random_test);
        if (pass == 1) data = ~data;
        reg_write(rw_addresses[i], data);
        reg_check(rw_addresses[i], data & rw_masks[i], $sformatf("register %h", rw_addresses[i]));
      end
    end
    reg_write(AddrCtrl, 32'hFFFF_FFF8 | (1 << CtrlDither));
    reg_check(AddrCtrl, 32'h2, "CTRL with DITHER");
    reg_write(AddrCtrl, 32'h0);
    reg_check(AddrCtrl, 32'h0, "CTRL");

    note("address bits 1:0 and byte strobes");
    reg_write(AddrGain | 16'h3, 32'h1234);
    reg_check(AddrGain | 16'h2, 32'h1234, "GAIN through an unaligned address");
    for (int strobe = 0; strobe < 15; strobe++) begin
      reg_write_error(AddrGain, 32'h0000_5555, 4'(strobe));
    end
    reg_check(AddrGain, 32'h1234, "GAIN after partial writes");

    note("read-only registers");
    ro_addresses = '{AddrId, AddrStatus, AddrSatCount, AddrUnderrunCount, AddrCapCount, AddrSlotValid};
    foreach (ro_addresses[i]) reg_write_error(ro_addresses[i], 32'hFFFF_FFFF, 4'hF);
    reg_check(AddrId, id_value, "ID after a write");
    reg_check(AddrStatus, 32'h0, "STATUS after a write");
    reg_check(AddrSatCount, 32'h0, "SAT_COUNT after a write");
    reg_check(AddrUnderrunCount, 32'h0, "UNDERRUN_COUNT after a write");
    reg_check(AddrCapCount, 32'h0, "CAP_COUNT after a write");
    reg_check(AddrSlotValid, 32'h0, "SLOT_VALID after a write");

    note("addresses outside the map");
    outside = '{16'h0040 + 16'(4 * num_bands), 16'h0100, 16'h1FFC, 16'h7000, 16'h7FFC, 16'hD000, 16'hFFFC};
    if (num_bands < 5) outside.push_back(coefficient_address(num_bands, 0, 0, 0));
    if (num_bands < 5) outside.push_back(coefficient_address(4, 1, 255, 1));
    foreach (outside[i]) begin
      reg_read_error(outside[i]);
      reg_write_error(outside[i], 32'h0000_0001, 4'hF);
    end
    reg_write_error(16'h8000, 32'h1, 4'hF);
    reg_write_error(16'hBFFC, 32'h1, 4'hF);
    reg_write_error(16'hC000, 32'h1, 4'hF);
    reg_write_error(16'hCFFC, 32'h1, 4'hF);
    reg_read(16'h8000, data);
    reg_read(16'hBFFC, data);
    reg_read(16'hC000, data);
    reg_read(16'hCFFC, data);
    check_control_registers();

    note("coefficient tables and the holding register");
    for (int b = 0; b < num_bands; b++) begin
      for (int bank = 0; bank < 2; bank++) begin
        int word;
        int other;
        bit [31:0] held;
        word = random_below(256);
        other = (word + 1 + random_below(254)) % 256;
        coefficient_write(b, bank, word, {next_random(random_test), next_random(random_test)});
        coefficient_check(b, bank, word);
        if (!(b == 0 && bank == 0) && !(b == num_bands - 1 && bank == 1)) continue;
        coefficient_write(b, bank, other, {next_random(random_test), next_random(random_test)});
        coefficient_check(b, bank, other);
        held = next_random(random_test);
        reg_write(coefficient_address(b, bank, word, 0), held);
        coefficient_check(b, bank, word);
        reg_write(coefficient_address(b, bank, other, 1), 32'hA5A5_0000 | 32'(b * 2 + bank));
        table_word[b][bank][other] = {32'hA5A5_0000 | 32'(b * 2 + bank), held};
        coefficient_check(b, bank, other);
        reg_write(coefficient_address(b, bank, other, 1), 32'h5A5A_0000);
        table_word[b][bank][other][63:32] = 32'h5A5A_0000;
        coefficient_check(b, bank, other);
        reg_write_error(coefficient_address(b, bank, word, 1), 32'hDEAD_BEEF, 4'b0111);
        reg_write_error(coefficient_address(b, bank, word, 0), 32'hDEAD_BEEF, 4'b1110);
        coefficient_write(b, bank, word, table_word[b][bank][word]);
        coefficient_check(b, bank, word);
      end
    end

    note("coefficient words whose addresses differ in one bit");
    for (int b = 0; b < num_bands; b++) begin
      for (int bank = 0; bank < 2; bank++) begin
        int word;
        int other;
        word = random_below(128);
        other = word ^ (128 >> random_below(8));
        coefficient_write(b, bank, word, {next_random(random_test), next_random(random_test)});
        coefficient_write(b, bank, other, {next_random(random_test), next_random(random_test)});
        coefficient_check(b, bank, word);
        coefficient_check(b, bank, other);
        other = word ^ 128;
        coefficient_write(b, bank, other, {next_random(random_test), next_random(random_test)});
        coefficient_check(b, bank, word);
        coefficient_check(b, bank, other);
      end
    end

    note("a read and a write waiting in one cycle");
    old_gain = {16'b0, reg_gain};
    fork
      begin
        axi_read(AddrGain, data, read_response);
        read_done = ctl_edges;
      end
      begin
        axi_write(AddrGain, 32'h0000_4321, 4'hF, 1'b1, write_response);
        write_done = ctl_edges;
      end
    join
    reg_gain = 16'h4321;
    if (read_response !== Okay || write_response !== Okay) fail("responses of the read and write in one cycle");
    if (data !== old_gain) fail($sformatf("the read that met a write got %h, expected the old %h", data, old_gain));
    if (read_done >= write_done) fail("the write was served before the read that waited with it");
    reg_check(AddrGain, 32'h4321, "GAIN after the write that met a read");

    note("write data ahead of its address, and address ahead of its data");
    axi_write(AddrGain, 32'h0000_2468, 4'hF, 1'b1, write_response, 3, 0);
    if (write_response !== Okay) fail("response of a write whose data came first");
    reg_check(AddrGain, 32'h2468, "GAIN written with the data first");
    axi_write(AddrGain, 32'h0000_1357, 4'hF, 1'b1, write_response, 0, 3);
    if (write_response !== Okay) fail("response of a write whose address came first");
    reg_check(AddrGain, 32'h1357, "GAIN written with the address first");
    reg_gain = 16'h1357;

    note("switches while the loop is idle");
    reg_write(AddrIrqEnable, 32'h1 << FlagSwitchDone);
    reg_write_error(AddrSwitch, 32'h1, 4'b0001);
    wait_ctl(40);
    reg_check_bit(AddrStatus, StatusRate, 1'b0, "STATUS.RATE after a partial SWITCH write");
    reg_check(AddrSwitch, 32'h0, "SWITCH after a partial write");
    switch_rate(1);
    wait_switch_done(4000.0);
    check_core_period(1);
    reg_check(AddrSwitch, 32'h1, "SWITCH");
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b1, "IRQ_STATUS.SWITCH_DONE");
    check_irq(1'b1, "switch done enabled");
    reg_write(AddrIrqStatus, 32'h0);
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b1, "IRQ_STATUS.SWITCH_DONE after writing zero");
    reg_write(AddrIrqStatus, 32'h1 << FlagSwitchDone);
    reg_check(AddrIrqStatus, 32'h0, "IRQ_STATUS after W1C");
    check_irq(1'b0, "flags cleared");
    switch_rate(1);
    wait_ctl(40);
    reg_check_bit(AddrStatus, StatusSameRate, 1'b1, "STATUS.SAME_RATE");
    reg_check_bit(AddrStatus, StatusRate, 1'b1, "STATUS.RATE after a switch to the same rate");
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b0, "IRQ_STATUS.SWITCH_DONE after a switch to the same rate");
    check_core_period(1);
    switch_rate(0);
    wait_switch_done(4000.0);
    reg_check_bit(AddrStatus, StatusSameRate, 1'b0, "STATUS.SAME_RATE after the next SWITCH write");
    check_core_period(0);
    reg_check(AddrSlotValid, 32'h0, "SLOT_VALID after switches of an idle loop");

    note("loop on zero blocks, with a table read at the start");
    reg_write(AddrR2, 32'h3FFC);
    reg_write(AddrGain, 32'h8000);
    reg_write(AddrYlimit, 32'h80000);
    reg_write(AddrBandEnable, 32'(all_bands()));
    reg_write(AddrIrqStatus, 32'h1F);
    load_plan(plan_a, plan_b);

    note("clear RUN before the coefficient sets are ready");
    reg_write(AddrCtrl, 32'h1);
    wait_core(100);
    reg_write(AddrCtrl, 32'h0);
    wait_phase(PhaseIdle, 200.0, "the start to be dropped");
    wait_core(1200);
    reg_check_bit(AddrStatus, StatusRunning, 1'b0, "STATUS.RUNNING after a start that was dropped");

    reg_write(AddrIrqEnable, 32'h1 << FlagUnderrun);
    source_on = 1'b0;
    reg_write(AddrCtrl, 32'h1);
    coefficient_check(0, 0, plan_a[0]);
    coefficient_check(num_bands - 1, 0, plan_a[num_bands - 1]);
    wait_phase(PhaseRunning, 4000.0, "smp_ready after RUN");
    reg_check_bit(AddrStatus, StatusRunning, 1'b1, "STATUS.RUNNING");
    reg_check(AddrCtrl, 32'h1, "CTRL while running");
    wait_blocks(100);
    reg_write(AddrIrqStatus, 32'h1 << FlagUnderrun);
    reg_check_bit(AddrIrqStatus, FlagUnderrun, 1'b1, "IRQ_STATUS.UNDERRUN cleared in the cycle it sets");
    check_irq(1'b1, "underrun enabled");
    begin
      longint low;
      low = model.underrun_count;
      reg_read(AddrUnderrunCount, data);
      if (longint'(data) + 12 < low || longint'(data) > model.underrun_count) begin
        fail($sformatf("UNDERRUN_COUNT %0d while running, model %0d to %0d", data, low, model.underrun_count));
      end
    end
    source_on = 1'b1;
    set_tones(plan_a, num_bands);
    amplitude = 0.3;
    wait_blocks(100);
    stop_loop();
    reg_check(AddrUnderrunCount, 32'(model.underrun_count), "UNDERRUN_COUNT after the stop");
    reg_check(AddrSatCount, 32'(model.saturation_count), "SAT_COUNT after the stop");
    reg_check_bit(AddrStatus, StatusRunning, 1'b0, "STATUS.RUNNING after the stop");
    reg_write(AddrIrqStatus, 32'h1 << FlagUnderrun);
    reg_check(AddrIrqStatus, 32'h0, "IRQ_STATUS after the stop");
    check_irq(1'b0, "underrun cleared");
    reg_write(AddrIrqEnable, 32'h0);
    check_irq(1'b0, "interrupts disabled");
  endtask

  // Capture buffer
  task automatic read_capture(input int entries, output bit [3:0] words[$]);
    logic [31:0] data;
    words.delete();
    for (int entry = 0; entry < entries; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(16'(32'h8000 + 16 * entry + 4 * lane), data);
        for (int i = 0; i < 8; i++) words.push_back(data[4 * i +: 4]);
      end
    end
  endtask

  function automatic int find_capture(bit [3:0] words[$], int from);
    for (int offset = 0; offset <= 24; offset++) begin
      bit match;
      match = 1'b1;
      if (from + offset + words.size() > stream.size()) return -1;
      foreach (words[i]) begin
        if (words[i] !== stream[from + offset + i]) match = 1'b0;
      end
      if (match) return offset;
    end
    return -1;
  endfunction

  // Write CTRL and give the write's edge in core clocks
  // The write starts after the clk_ctl_out edge at core clock start_edge, or at once for a negative start_edge.
  // A handshake shows at the falling core edge that follows the clk_ctl_out edge that takes it.
  task automatic timed_ctrl_write(input logic [31:0] data, input longint start_edge, output longint write_edge);
    bit address_taken;
    bit data_taken;
    if (start_edge >= 0) begin
      while (core_edges < start_edge || clk_ctl_out !== 1'b1) @(negedge clk_smp_out);
      if (core_edges != start_edge) fail($sformatf("CTRL write started after core clock %0d, planned %0d", core_edges, start_edge));
    end
    address_taken = 1'b0;
    data_taken = 1'b0;
    write_edge = -1;
    fork
      reg_write(AddrCtrl, data);
      while (!(address_taken && data_taken)) begin
        @(negedge clk_smp_out);
        if (clk_ctl_out === 1'b1) begin
          if (axi_awvalid === 1'b1 && pre_awready === 1'b1) address_taken = 1'b1;
          if (axi_wvalid === 1'b1 && pre_wready === 1'b1) data_taken = 1'b1;
          if (address_taken && data_taken) write_edge = core_edges + 2;
        end
      end
    join
  endtask

  // Collect the serializer words from the first core clock after a write's edge
  function automatic bit words_after(longint write_edge, int count, output bit [3:0] words[$], output longint last_edge);
    words.delete();
    last_edge = -1;
    foreach (stream_edge[i]) begin
      if (stream_edge[i] > write_edge && words.size() < count) begin
        words.push_back(stream[i]);
        last_edge = stream_edge[i];
      end
    end
    return words.size() == count;
  endfunction

  // Compare a capture with the words from its arm
  task automatic check_capture_words(input longint write_edge, input string what);
    bit [3:0] expected[$];
    bit [3:0] captured[$];
    longint last_edge;
    if (!words_after(write_edge, 64, expected, last_edge)) begin
      fail($sformatf("%s: fewer than 64 serializer words after the write's edge", what));
      return;
    end
    read_capture(2, captured);
    foreach (captured[i]) begin
      if (captured[i] !== expected[i]) begin
        fail($sformatf("%s: capture word %0d is %h, serializer word %0d after the write's edge is %h", what, i, captured[i],
                       i, expected[i]));
        return;
      end
    end
  endtask

  task automatic run_capture();
    logic [31:0] data;
    bit [3:0] first_words[$];
    bit [3:0] second_words[$];
    bit [3:0] entry_zero[$];
    int armed_at;
    int offset;
    longint first_edge;
    longint second_edge;
    longint third_edge;
    longint last_word;
    longint clear_edge;
    longint observed_last;
    standard_setup(0.4);
    source_on = 1'b1;
    bubble_percent = 5;
    reg_write(AddrIrqEnable, 32'h1 << FlagCaptureDone);
    start_loop(1'b1);
    wait_blocks(100);

    note("capture four entries");
    reg_write(AddrCapLength, 32'h3);
    armed_at = stream.size();
    reg_write(AddrCtrl, 32'h7);
    reg_check_bit(AddrCtrl, CtrlCaptureArm, 1'b1, "CTRL.CAPTURE_ARM during the capture");
    reg_check_bit(AddrStatus, StatusCaptureBusy, 1'b1, "STATUS.CAPTURE_BUSY");
    reg_write(AddrCtrl, 32'h7);
    forever begin
      reg_read(AddrCapCount, data);
      if (data >= 1) break;
    end
    read_capture(1, entry_zero);
    wait_status(StatusCaptureBusy, 1'b0, 2000.0, "the end of the capture");
    reg_check(AddrCapCount, 32'h4, "CAP_COUNT");
    reg_check_bit(AddrCtrl, CtrlCaptureArm, 1'b0, "CTRL.CAPTURE_ARM after the capture");
    reg_check_bit(AddrIrqStatus, FlagCaptureDone, 1'b1, "IRQ_STATUS.CAPTURE_DONE");
    check_irq(1'b1, "capture done enabled");
    read_capture(4, first_words);
    offset = find_capture(first_words, armed_at);
    if (offset < 0) fail("the capture buffer does not hold 128 consecutive serializer words from the arm");
    else note($sformatf("capture starts %0d words after the arm write began", offset));
    foreach (entry_zero[i]) begin
      if (entry_zero[i] !== first_words[i]) fail("entry 0 read during the capture differs from its final value");
    end
    reg_write(AddrIrqStatus, 32'h1 << FlagCaptureDone);
    check_irq(1'b0, "capture done cleared");

    note("capture one entry");
    reg_write(AddrCapLength, 32'h0);
    armed_at = stream.size();
    reg_write(AddrCtrl, 32'h7);
    wait_status(StatusCaptureBusy, 1'b0, 1000.0, "the end of the second capture");
    reg_check(AddrCapCount, 32'h1, "CAP_COUNT of the second capture");
    read_capture(4, second_words);
    for (int i = 0; i < 32; i++) first_words[i] = second_words[i];
    foreach (second_words[i]) begin
      if (second_words[i] !== first_words[i]) fail("entries 1 to 3 changed in a one-entry capture");
    end
    second_words = second_words[0:31];
    offset = find_capture(second_words, armed_at);
    if (offset < 0) fail("the one-entry capture does not hold the serializer words from the arm");

    note("arm again one clk_ctl_out edge before CAPTURE_ARM clears");
    reg_write(AddrIrqStatus, 32'h1 << FlagCaptureDone);
    reg_write(AddrCapLength, 32'h1);
    timed_ctrl_write(32'h7, -1, first_edge);

    // Place the second arm's write's edge one clk_ctl_out edge before the clearing edge
    // The running loop gives a valid word in every core clock. The capture buffer is idle from the last word on,
    // so an arm there that is not ignored would start a capture at once.
    last_word = first_edge + 64;
    clear_edge = last_word + 3 + (last_word + 3 - first_edge) % 2;
    timed_ctrl_write(32'h7, clear_edge - 8, second_edge);
    if (second_edge != clear_edge - 2) begin
      fail($sformatf("second arm's write's edge at core clock %0d, planned %0d", second_edge, clear_edge - 2));
    end

    // Check that the second arm was ignored
    reg_check_bit(AddrStatus, StatusCaptureBusy, 1'b0, "STATUS.CAPTURE_BUSY after an arm before the clearing edge");
    reg_check(AddrCapCount, 32'h2, "CAP_COUNT after an arm before the clearing edge");
    reg_check(AddrCtrl, 32'h3, "CTRL after an arm before the clearing edge");
    reg_check_bit(AddrIrqStatus, FlagCaptureDone, 1'b1, "IRQ_STATUS.CAPTURE_DONE of the first capture");
    if (pre_irq !== 1'b1) fail("irq is low after the first capture ended");
    reg_write(AddrIrqStatus, 32'h1 << FlagCaptureDone);
    while (core_edges < second_edge + 120) @(negedge clk_smp_out);
    reg_check_bit(AddrIrqStatus, FlagCaptureDone, 1'b0, "IRQ_STATUS.CAPTURE_DONE after the ignored arm");
    check_irq(1'b0, "one capture done for two arms");
    reg_check(AddrCapCount, 32'h2, "CAP_COUNT after the ignored arm");
    if (words_after(first_edge, 64, first_words, observed_last) && observed_last != last_word) begin
      fail($sformatf("capture's last word at core clock %0d, planned %0d", observed_last, last_word));
    end
    check_capture_words(first_edge, "capture with an ignored second arm");

    note("arm after CAPTURE_ARM cleared");
    timed_ctrl_write(32'h7, -1, third_edge);
    reg_check_bit(AddrCtrl, CtrlCaptureArm, 1'b1, "CTRL.CAPTURE_ARM after an arm past the clearing edge");
    wait_status(StatusCaptureBusy, 1'b0, 1000.0, "the end of the capture armed past the clearing edge");
    reg_check(AddrCtrl, 32'h3, "CTRL after the capture armed past the clearing edge");
    reg_check(AddrCapCount, 32'h2, "CAP_COUNT of the capture armed past the clearing edge");
    reg_check_bit(AddrIrqStatus, FlagCaptureDone, 1'b1, "IRQ_STATUS.CAPTURE_DONE of the capture armed past the clearing edge");
    check_irq(1'b1, "capture done after the later arm");
    check_capture_words(third_edge, "capture armed past the clearing edge");
    note($sformatf("arms at core clocks %0d, %0d (ignored, clearing edge %0d) and %0d", first_edge, second_edge, clear_edge,
                   third_edge));
    reg_write_error(16'h8000, 32'h0, 4'hF);
    stop_loop();
  endtask

  // Resets in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    obs_on = 1'b1;
    standard_setup(0.4);
    source_on = 1'b1;
    reg_write(AddrGain, 32'h7000);
    reg_write(AddrPlan, 32'h31);
    start_loop(1'b1);
    wait_blocks(60);

    fab_reset(4);
    wait_blocks(60);
    if (obs_words_checked == 0) fail("no observation word was checked");

    note("AXI reset during a read whose data waits");
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b1;
    axi_araddr <= AddrGain;
    axi_rready <= 1'b0;
    forever begin
      @(posedge clk_ctl_out);
      if (pre_arready === 1'b1) break;
    end
    read_outstanding = 1'b1;
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b0;
    wait_ctl(3);
    fork
      axi_reset(4);
      axi_reset_checks(4);
    join
    read_outstanding = 1'b0;
    axi_rready <= 1'b1;
    axi_reset_window = 1'b0;
    reg_check(AddrGain, 32'h7000, "GAIN in the first access after the AXI reset");
    axi_rready <= 1'b0;
    check_control_registers();

    note("AXI reset during a write whose response waits");
    axi_write(AddrYlimit, 32'h7_0000, 4'hF, 1'b0, response);
    reg_ylimit = 24'h07_0000;
    wait_ctl(2);
    fork
      axi_reset(4);
      axi_reset_checks(4);
    join
    write_outstanding = 1'b0;
    axi_bready <= 1'b0;
    axi_reset_window = 1'b0;
    reg_check(AddrYlimit, 32'h7_0000, "YLIMIT written before the AXI reset");

    note("AXI reset during a write with no data");
    @(negedge clk_ctl_out);
    axi_awvalid <= 1'b1;
    axi_awaddr <= AddrPlan;
    wait_ctl(3);
    fork
      axi_reset(4);
      axi_reset_checks(4);
      begin
        wait_ctl(3);
        axi_awvalid <= 1'b0;
      end
    join
    axi_reset_window = 1'b0;
    reg_check(AddrPlan, 32'h31, "PLAN after a write dropped by the AXI reset");
    wait_blocks(50);
    if (loop_phase != PhaseRunning) fail("the AXI reset disturbed the loop");

    note("core reset in mid-traffic, with irq high and a write response waiting");
    reg_write(AddrIrqEnable, 32'h1 << FlagUnderrun);
    bubble_percent = 10;
    wait_blocks(30);
    check_irq(1'b1, "underrun enabled before the core reset");
    axi_write(AddrYlimit, 32'h6_0000, 4'hF, 1'b0, response);
    wait_ctl(2);
    #(0.001 * random_below(800));
    core_reset(CoreResetLength);
    if (write_outstanding) fail("the write response that waited across the core reset was not taken");
    bubble_percent = 0;
    check_reset_values();

    note("core reset during a coefficient read");
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b1;
    axi_araddr <= coefficient_address(num_bands - 1, 0, plan_a[num_bands - 1], 1);
    axi_rready <= 1'b1;
    forever begin
      @(posedge clk_ctl_out);
      if (pre_arready === 1'b1) break;
    end
    read_outstanding = 1'b1;
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b0;
    wait_core(random_below(6));
    core_reset(CoreResetLength);
    axi_rready <= 1'b0;
    if (answered_data !== table_word[num_bands - 1][0][plan_a[num_bands - 1]][63:32]
        && !(answered_data === 32'h0 && answered_time > core_reset_fall)) begin
      fail($sformatf("the coefficient read that the core reset met returned %h", answered_data));
    end
    coefficient_check(num_bands - 1, 0, plan_a[num_bands - 1]);
    coefficient_check(0, 1, plan_b[0]);

    // Leave a register read waiting with rready low, since a core reset keeps the channels as they are
    note("core reset with the data of a register read waiting");
    reg_write(AddrGain, 32'h6A5C);
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b1;
    axi_araddr <= AddrGain;
    axi_rready <= 1'b0;
    forever begin
      @(posedge clk_ctl_out);
      if (pre_arready === 1'b1) break;
    end
    read_outstanding = 1'b1;
    @(negedge clk_ctl_out);
    axi_arvalid <= 1'b0;
    wait_ctl(2);
    if (axi_rvalid !== 1'b1) fail("the GAIN read gave no axi_rvalid before the core reset");
    core_reset(CoreResetLength);
    axi_rready <= 1'b0;
    if (answered_data !== 32'h6A5C) begin
      fail($sformatf("the GAIN read that waited across the core reset returned %h, not the 6a5c of its decode",
                     answered_data));
    end

    note("restart after the core resets");
    load_plan(plan_a, plan_b);
    start_loop(1'b1);
    wait_blocks(60);

    note("all resets together in mid-traffic");
    fork
      core_reset(CoreResetLength);
      fab_reset(26);
      begin
        axi_aresetn = 1'b0;
        #(CoreResetLength);
        axi_aresetn = 1'b1;
      end
    join
    check_reset_values();
    repeat (100) @(negedge clk_fab);
    reg_check(AddrSatCount, 32'h0, "SAT_COUNT after the resets");
    obs_on = 1'b0;
  endtask

  // Rate switches under traffic
  localparam int RoundTrips = 32;

  function automatic int replayed_words();
    int count;
    count = 0;
    for (int w = 0; w < 16; w++) count += replayed_word[w];
    return count;
  endfunction

  task automatic run_switch();
    logic [31:0] data;
    int plan_at_a;
    int plan_at_b;
    int last;
    int position_retune;
    longint ramp_end_block;
    plan_at_a = 5;
    plan_at_b = 2;
    standard_setup(0.4);
    reg_write(AddrPlan, 32'(plan_at_b << 4 | plan_at_a));
    last = num_bands - 1;
    position_retune = plan_b[last] + 1;
    coefficient_write(last, 1, position_retune, offset_word(table_word[last][1][plan_b[last]], 4, -3, 2, -1));
    reg_write(AddrIrqEnable, 32'h1 << FlagSwitchDone);

    note("switch to the running rate while idle");
    switch_rate(0);
    wait_ctl(30);
    reg_check_bit(AddrStatus, StatusSameRate, 1'b1, "STATUS.SAME_RATE while idle");
    source_on = 1'b1;
    start_loop(1'b1);
    wait_blocks(40);

    note("switch to the running rate while running");
    switch_rate(0);
    wait_ctl(30);
    reg_check_bit(AddrStatus, StatusSameRate, 1'b1, "STATUS.SAME_RATE while running");
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b0, "IRQ_STATUS.SWITCH_DONE after a switch to the same rate");
    if (loop_phase != PhaseRunning) fail("a switch to the running rate disturbed the loop");
    wait_blocks(20);

    note("first switch after reset, cold start at rate B");
    switch_rate(1);
    reg_check_bit(AddrStatus, StatusSwitchBusy, 1'b1, "STATUS.SWITCH_BUSY during the switch");
    reg_check_bit(AddrStatus, StatusSameRate, 1'b0, "STATUS.SAME_RATE after the next SWITCH write");
    begin
      logic [1:0] response;
      axi_write(AddrSwitch, 32'h0, 4'hF, 1'b1, response);
      if (response !== Okay) fail("a SWITCH write during a switch was refused");
    end
    wait_switch_done(4000.0);
    reg_check(AddrSlotValid, 32'h1 << plan_at_a, "SLOT_VALID after the first switch");
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b1, "IRQ_STATUS.SWITCH_DONE");
    check_irq(1'b1, "switch done enabled");
    reg_write(AddrIrqStatus, 32'h1 << FlagSwitchDone);
    check_core_period(1);
    wait_blocks(40);
    check_slot(0, plan_at_a);

    note("back to rate A, resume");
    switch_rate(0);
    check_slot(0, plan_at_a, 2);
    wait_switch_done(4000.0);
    reg_check(AddrSlotValid, 32'h1 << plan_at_a | 32'h1 << (16 + plan_at_b), "SLOT_VALID after the second switch");
    check_core_period(0);
    wait_blocks(40);
    check_slot(1, plan_at_b);

    note($sformatf("rate B again, resume of the saved state, and a retune of band %0d written during the switch", last));
    switch_rate(1);
    reg_write(16'(AddrCarrier + 4 * last), {16'b0, 8'(position_retune), 8'(plan_a[last])});
    reg_check_bit(AddrStatus, StatusSwitchBusy, 1'b1, "STATUS.SWITCH_BUSY after the CARRIER write");
    check_slot(1, plan_at_b, 2);
    wait_switch_done(4000.0);
    wait_blocks(40);
    check_slot(0, plan_at_a);

    // The switch swaps in the rate B set of the old position, and the retune then ramps to the new one.
    reg_check_bit(AddrStatus, StatusRampBusy, 1'b1, "STATUS.RAMP_BUSY after a retune written during the switch");
    ramp_end_block = (ramp_request_block / RampPeriod + 2) * RampPeriod;
    wait_model_block(ramp_end_block + 40);
    if (model.ramp_done_block != ramp_end_block) fail($sformatf("bench error: the model's ramp ended at block %0d", model.ramp_done_block));
    reg_check_bit(AddrStatus, StatusRampBusy, 1'b0, "STATUS.RAMP_BUSY after the ramp that followed the switch");
    reg_check_bit(AddrIrqStatus, FlagRampDone, 1'b1, "IRQ_STATUS.RAMP_DONE after the ramp that followed the switch");

    // Resume until the replayed histories have held every decision word. The replay sets each decision of a
    // saved block through its sample's pattern of earlier decisions, so each sample is tried on every pattern.
    for (int trip = 0; trip < RoundTrips && replayed_words() < 16; trip++) begin
      note($sformatf("round trip %0d, %0d of 16 decision words replayed", trip + 1, replayed_words()));
      switch_rate(0);
      wait_switch_done(4000.0);
      wait_blocks(16 + random_below(32));
      switch_rate(1);
      wait_switch_done(4000.0);
      wait_blocks(16 + random_below(32));
    end
    note($sformatf("%0d resumes replayed %0d of 16 decision words", resumes, replayed_words()));
    if (replayed_words() < 16) fail("bench error: the resumed histories did not hold every decision word");
    check_slot(0, plan_at_a);

    note("back to rate A with a CARRIER write, and a core reset during the save");
    reg_write(AddrSwitch, 32'h0);
    reg_write(AddrCarrier, {16'b0, 8'(plan_b[0]), 8'(plan_a[0] + 3)});
    reg_check(AddrCarrier, {16'b0, 8'(plan_b[0]), 8'(plan_a[0] + 3)}, "CARRIER[0] written during a switch");
    wait_save(2000.0);
    wait_core(random_below(4));
    core_reset(CoreResetLength);
    check_reset_values();
    check_core_period(0);

    note($sformatf("%0d switches with traffic, longest gap %0d core clocks, shortest clock pulse %0.4f ns",
                   switch_count, worst_switch_gap, shortest_core_pulse));
  endtask

  // Writes at a switch's end
  localparam int MeetCycles = 6;

  task automatic run_meet();
    logic [31:0] data;
    logic [1:0] response;
    realtime start;
    int taken;
    note("SWITCH writes around the end of a switch that stops the loop");
    standard_setup(0.4);
    source_on = 1'b1;
    taken = 0;
    for (int cycle = 0; cycle < MeetCycles; cycle++) begin
      // Give each switch to rate B a slot of its own, so that each one restarts cold.
      reg_write(AddrPlan, 32'(cycle << 4));
      start_loop(1'b1);
      wait_blocks(20);
      switch_rate(1);
      reg_write(AddrCtrl, 32'h2);
      start = $realtime;
      while (!switch_applied) begin
        @(negedge clk_smp_out);
        if ($realtime - start > 2000.0) fatal("timed out waiting for the loop to restart after the switch");
      end

      // Write SWITCH after the restart
      repeat (cycle) @(negedge clk_ctl_out);
      axi_write(AddrSwitch, 32'h0, 4'hF, 1'b1, response);
      if (response !== Okay) fail($sformatf("SWITCH write at the end of a switch: response %b", response));
      reg_switch = 1'b0;
      wait_phase(PhaseIdle, 400.0, "the loop to stop after the switch");
      wait_status(StatusSwitchBusy, 1'b0, 2000.0, "the end of the switch");
      reg_read(AddrStatus, data);
      if (data[StatusRunning] !== 1'b0) fail("STATUS.RUNNING after a switch that RUN, cleared during it, stops");
      switch_busy = 1'b0;
      rate = int'(data[StatusRate]);
      if (rate == 1) note($sformatf("SWITCH written %0d clk_ctl cycles after the restart was ignored, because the switch had not ended", cycle));
      else note($sformatf("SWITCH written %0d clk_ctl cycles after the restart started a switch to rate A", cycle));
      if (rate == 0) taken++;
      check_core_period(rate);
      if (rate == 1) begin
        switch_rate(0);
        wait_switch_done(2000.0);
        check_core_period(0);
      end
    end
    note($sformatf("%0d of %0d SWITCH writes started a switch", taken, MeetCycles));
    if (taken == 0 || taken == MeetCycles) fail("bench error: the SWITCH writes did not cross the end of the switch");
  endtask

  task automatic check_shift_clock();
    realtime first_core;
    realtime first_ctl;
    @(posedge clk_smp_out);
    first_core = $realtime;
    repeat (2) @(posedge clk_smp_out);
    if ($realtime - first_core < 19.8 || $realtime - first_core > 20.2) fail("clk_smp_out does not follow scan_clk in shift mode");
    @(posedge clk_ctl_out);
    first_ctl = $realtime;
    repeat (2) @(posedge clk_ctl_out);
    if ($realtime - first_ctl < 19.8 || $realtime - first_ctl > 20.2) fail("clk_ctl_out does not follow scan_clk in shift mode");
  endtask

  // Observation pipeline
  task automatic run_obs();
    obs_on = 1'b1;
    repeat (3) begin
      obs_valid_percent = 20 + random_below(70);
      repeat (100 + random_below(100)) @(negedge clk_fab);
      fab_reset(4 + random_below(3));
    end
    obs_valid_percent = 100;
    repeat (50) @(negedge clk_fab);
    fab_reset(4);
    repeat (50) @(negedge clk_fab);
    obs_on = 1'b0;
    repeat (4) @(negedge clk_fab);
    if (obs_words_checked < 200) fail($sformatf("only %0d observation words were checked", obs_words_checked));
    note($sformatf("%0d observation words checked", obs_words_checked));

    // Check only periods here, because the static switch into shift mode may cut a pulse.
    note("in shift mode the core and control clocks follow scan_clk");
    judging = 1'b0;
    test_mode = 1'b1;
    repeat (2) @(posedge scan_clk);
    check_shift_clock();

    // Switch the idle loop on scan_clk alone. In shift mode scan_clk also clocks the mux's synchronizers,
    // so the handshake settles and the switch ends without clk_a or clk_b.
    note("switch to rate B in shift mode");
    reg_write(AddrIrqEnable, 32'h1 << FlagSwitchDone);
    switch_rate(1);
    wait_switch_done(1000.0);
    reg_check_bit(AddrIrqStatus, FlagSwitchDone, 1'b1, "IRQ_STATUS.SWITCH_DONE after a switch in shift mode");
    check_irq(1'b1, "switch done in shift mode");
    check_shift_clock();
    test_mode = 1'b0;
    repeat (2) @(posedge scan_clk);
    check_core_period(1);
    switch_rate(0);
    wait_switch_done(1000.0);
    check_core_period(0);
  endtask

  // Loop arithmetic range ends
  localparam int EdgeWindow = 300;
  localparam int EdgeMargin = 32;
  localparam int EdgeStep = 24;
  localparam int EdgePhases = 48;
  localparam int ExtremePosition = 250;

  // Limit edge kinds
  localparam int EdgeKinds = 6;
  localparam int EdgePositive = 0;
  localparam int EdgeNegative = 1;
  localparam int EdgeBelowStep = 2;
  localparam int EdgeAtStep = 4;

  typedef struct {
    longint block;
    longint value;
    real phase;
    bit negative;
    longint distance;
  } limit_edge_t;

  // Keep the two closest candidates
  function automatic void keep_closer(ref limit_edge_t edges[4][EdgeKinds], input int lane, input int first,
                                      input limit_edge_t candidate);
    if (candidate.distance < edges[lane][first].distance) begin
      edges[lane][first + 1] = edges[lane][first];
      edges[lane][first] = candidate;
    end else if (candidate.distance < edges[lane][first + 1].distance) begin
      edges[lane][first + 1] = candidate;
    end
  endfunction

  // Find limit edges in model runs
  // Take only samples whose |Y| passes every earlier one and the rest of its block by a margin. In each lane
  // keep the highest such sample with Y of each sign, because the limit is compared on each side, and the ones
  // whose input sum lies closest below and at a rounding step, where one LSB of the sum shows. Search the edges
  // over several phases of the tone, which the run then repeats.
  task automatic find_edges(input bit [63:0] words[MaxBands], ref limit_edge_t edges[4][EdgeKinds]);
    for (int j = 0; j < 4; j++) begin
      for (int kind = 0; kind < EdgeKinds; kind++) begin
        edges[j][kind].block = -1;
        edges[j][kind].value = 0;
        edges[j][kind].phase = 0.0;
        edges[j][kind].negative = 1'b0;
        edges[j][kind].distance = EdgeStep;
      end
    end
    for (int phase = 0; phase < EdgePhases; phase++) begin
      dsm_reference trial;
      longint peak;
      tone_offset = 2.0 * 3.14159265358979 * real'(phase) / real'(EdgePhases);
      trial = new(num_bands);
      trial.ylimit = 64'hFF_FFFF;
      trial.start(reg_gain, 1'b1, all_bands(), reg_r2, words);
      peak = 0;
      for (int k = 0; k < EdgeWindow; k++) begin
        longint level[4];
        void'(trial.process_block(1'b1, source_block(k)));
        for (int j = 0; j < 4; j++) level[j] = (trial.last_y[j] < 0) ? -trial.last_y[j] : trial.last_y[j];
        for (int j = 0; j < 4; j++) begin
          longint others;
          longint step;
          limit_edge_t candidate;
          others = peak;
          for (int i = 0; i < 4; i++) begin
            if (i != j && level[i] > others) others = level[i];
          end
          if (level[j] <= others + EdgeMargin) continue;
          candidate.block = k;
          candidate.value = level[j];
          candidate.phase = tone_offset;
          candidate.negative = (trial.last_y[j] < 0);
          candidate.distance = 0;
          if (level[j] > edges[j][candidate.negative ? EdgeNegative : EdgePositive].value) begin
            edges[j][candidate.negative ? EdgeNegative : EdgePositive] = candidate;
          end
          step = (trial.last_input_sum[j] + 256) & 511;
          candidate.distance = 512 - step;
          keep_closer(edges, j, EdgeBelowStep, candidate);
          candidate.distance = step;
          keep_closer(edges, j, EdgeAtStep, candidate);
        end
        for (int j = 0; j < 4; j++) begin
          if (level[j] > peak) peak = level[j];
        end
      end
      if (trial.event_blocks != 0) fail("bench error: the trial run for the limit edges clamped");
    end
    tone_offset = 0.0;
    for (int j = 0; j < 4; j++) begin
      note($sformatf("lane %0d: input sums %0d and %0d below, %0d and %0d above a rounding step at the closest edges",
                     j, edges[j][EdgeBelowStep].distance, edges[j][EdgeBelowStep + 1].distance,
                     edges[j][EdgeAtStep].distance, edges[j][EdgeAtStep + 1].distance));
    end
  endtask

  // Run one limit edge
  task automatic limit_edge(input int lane, input limit_edge_t edge_found, input bit at_value);
    longint limit;
    limit = at_value ? edge_found.value : edge_found.value - 1;
    note($sformatf("lane %0d, block %0d, tone phase %0.3f: YLIMIT %0d, Y %0d", lane, edge_found.block,
                   edge_found.phase, limit, edge_found.negative ? -edge_found.value : edge_found.value));
    reg_write(AddrYlimit, 32'(limit));
    tone_offset = edge_found.phase;
    source_index = 0;
    start_loop(1'b1);
    wait_model_block(edge_found.block + 40);
    stop_loop();
    tone_offset = 0.0;
    if (!at_value && model.first_event_block != edge_found.block) begin
      fail($sformatf("bench error: the first event of the model is in block %0d, not %0d", model.first_event_block,
                     edge_found.block));
    end
    if (at_value && model.first_event_block >= 0 && model.first_event_block <= edge_found.block) begin
      fail($sformatf("bench error: the model has an event in block %0d at the limit", model.first_event_block));
    end
    check_stopped_count("SAT_COUNT at a limit edge");
  endtask

  // Coefficient word of two resonators
  function automatic bit [63:0] resonator_word(real low_hz, real high_hz, real gain, int word_rate);
    real sample_hz;
    real radius;
    int c1;
    int c2;
    int g;
    sample_hz = (word_rate == 0) ? 4.0 * 1474.56e6 : 4.0 * 1228.80e6;
    radius = $sqrt(16380.0 / 16384.0);
    c1 = quantize(2.0 * radius * $cos(2.0 * 3.14159265358979 * low_hz / sample_hz));
    c2 = quantize(2.0 * radius * $cos(2.0 * 3.14159265358979 * high_hz / sample_hz));
    g = quantize(gain);
    return {16'(g), 16'(g), 16'(c2), 16'(c1)};
  endfunction

  // Run one extreme word
  task automatic extreme_phase(input string what, input bit [63:0] word, input bit [15:0] gain, input real level,
                               input int blocks);
    note(what);
    coefficient_write(0, 0, ExtremePosition, word);
    reg_write(AddrCarrier, {16'b0, 8'(plan_b[0]), 8'(ExtremePosition)});
    reg_write(AddrGain, 32'(gain));
    amplitude = level;
    start_loop(1'b1);
    wait_blocks(blocks);
    stop_loop();
    note($sformatf("%0d event blocks, %0d clamp blocks, %0d restarts, peak |Y| %0.3f",
                   model.event_blocks, model.clamp_blocks, model.restart_count, model.peak_y / 131072.0));
    check_stopped_count("SAT_COUNT after the stop");
  endtask

  // Try every limit edge
  // Try a peak with YLIMIT one below and at its |Y|. A rounding edge is tried only on the side where an error of
  // one LSB in its sum would show. An error that rounds up raises Y, which passes a limit at |Y| when Y is
  // positive and no longer passes one below |Y| when Y is negative.
  task automatic limit_edges(input string what, input bit [63:0] word);
    bit [63:0] words[MaxBands];
    limit_edge_t edges[4][EdgeKinds];
    int tried;
    note($sformatf("limit edges of |Y| in each lane, on a rising tone, %s", what));
    coefficient_write(0, 0, ExtremePosition, word);
    reg_write(AddrCarrier, {16'b0, 8'(plan_b[0]), 8'(ExtremePosition)});
    for (int b = 0; b < MaxBands; b++) words[b] = (b < num_bands) ? running_word(b, 0) : '0;
    ramp_blocks = EdgeWindow;
    find_edges(words, edges);
    tried = 0;
    for (int j = 0; j < 4; j++) begin
      if (edges[j][EdgePositive].block < 0 && edges[j][EdgeNegative].block < 0) begin
        fail($sformatf("bench error: lane %0d has no limit edge", j));
      end
      for (int kind = 0; kind < EdgeKinds; kind++) begin
        bit repeated;
        if (edges[j][kind].block < 0) begin
          note($sformatf("lane %0d has no limit edge of kind %0d, skipped", j, kind));
          continue;
        end
        repeated = 1'b0;
        for (int other = 0; other < kind; other++) begin
          if (edges[j][other].block == edges[j][kind].block && edges[j][other].phase == edges[j][kind].phase) repeated = 1'b1;
        end
        if (repeated) continue;
        if (kind < EdgeBelowStep) begin
          limit_edge(j, edges[j][kind], 1'b0);
          limit_edge(j, edges[j][kind], 1'b1);
        end else begin
          limit_edge(j, edges[j][kind], (kind < EdgeAtStep) != edges[j][kind].negative);
        end
        tried++;
      end
    end
    note($sformatf("%0d limit edges tried", tried));
    reg_write(AddrYlimit, 32'hFF_FFFF);
    ramp_blocks = 0;
  endtask

  task automatic run_extremes();
    standard_setup(0.4);
    source_on = 1'b1;

    // Search the edges on one tone, whose rising level passes its last peak in every cycle. The beat of
    // the tones of several bands passes it only at the beat's peaks, which leaves lanes without an edge.
    set_tones(plan_a, 1);
    limit_edges("standard word", table_word[0][0][plan_a[0]]);
    limit_edges("carriers above a quarter of the rate", resonator_word(1900.0e6, 2100.0e6, 0.03, 0));
    set_tones(plan_a, num_bands);
    amplitude = 0.4;

    extreme_phase("carriers above a quarter of the rate, large gains, full-scale input",
                  resonator_word(1900.0e6, 2100.0e6, 0.1, 0), 16'hFFFF, 1.0, 300);
    extreme_phase("resonators near zero and near half the rate",
                  resonator_word(20.0e6, 2900.0e6, 0.2, 0), 16'hC000, 0.8, 300);
    extreme_phase("both resonators near half the rate, the largest normal gain",
                  resonator_word(2850.0e6, 2900.0e6, 0.03, 0), 16'hFFFF, 1.0, 300);
  endtask

  // Main sequence
  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_a)) begin
    end
    trace = $test$plusargs("trace");

    // Set the watchdog
    case (test_name)
      "obs": watchdog_ns = 4000.0;
      "capture", "workload": watchdog_ns = 4000.0;
      "resets", "stalls", "axi": watchdog_ns = 6000.0;
      "saturation": watchdog_ns = 8000.0;
      "extremes": watchdog_ns = 120000.0;
      "meet": watchdog_ns = 20000.0;
      "switch": watchdog_ns = 60000.0;
      "retune": watchdog_ns = 8000.0;
      default: watchdog_ns = 10000.0;
    endcase
    random_test ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    random_samples ^= 64'(seed) * 64'hC2B2_AE3D_27D4_EB4F;
    random_obs ^= 64'(seed) * 64'h1656_67B1_9E37_79F9;
    min_pulse_core = period_a / 2.0 - 0.002;
    min_pulse_ctl = period_a / 2.0 - 0.002;
    note($sformatf("seed %0d, clk_a period %0.5f ns", seed, period_a));
    bring_up();
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "retune": run_retune();
      "saturation": run_saturation();
      "axi": run_axi();
      "capture": run_capture();
      "resets": run_resets();
      "switch": run_switch();
      "obs": run_obs();
      "extremes": run_extremes();
      "meet": run_meet();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    $display("FIGURE cycles %0d", core_edges);
    note($sformatf("%0d words checked against the model, %0d blocks taken, %0d events, %0d restarts",
                   words_checked, blocks_taken, model.event_blocks, model.restart_count));
    note($sformatf("latency after the accepting edge: rate A %s, rate B %s", latency_text(0), latency_text(1)));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  // Wait a moment, so that the main sequence sets the limit before it is read.
  initial begin : watchdog
    #1.0;
    #(watchdog_ns - 1.0);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
