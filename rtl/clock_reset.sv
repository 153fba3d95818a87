// Clocks and resets

module clock_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic axi_aresetn,
  input  logic fab_rst_n,
  input  logic rate_request,
  input  logic axi_ports_clear,
  output logic clk_core,
  output logic clk_ctl,
  output logic ctl_rise,
  output logic clk_fab_root,
  output logic core_rst,
  output logic core_rst_next,
  output logic ctl_rst,
  output logic axi_rst,
  output logic fab_rst,
  output logic mux_settled
);

  logic clk_a_root;
  logic clk_b_root;
  logic core_rst_n_sync;
  logic reset_active;
  logic select;
  logic settled;
  logic [7:0] reset_age;
  logic reset_aged;
  logic divider_next;
  logic ctl_divider;
  logic ctl_phase;
  logic [3:0] hold_count;
  logic axi_aresetn_sync;
  logic fab_rst_n_sync;

  // Replace the source clocks in test mode
  clock_select u_test_select_a (
    .clk_0   (clk_a),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_a_root)
  );

  clock_select u_test_select_b (
    .clk_0   (clk_b),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_b_root)
  );

  clock_select u_test_select_fab (
    .clk_0   (clk_fab),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_fab_root)
  );

  // Synchronize the core reset
  sync_2ff u_sync_core_rst (
    .clk (clk_core),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign reset_active = ~core_rst_n_sync;

  // Count the first eight clocks of a core reset
  always_ff @(posedge clk_core) begin
    reset_age <= {reset_age[6:0], reset_active};
  end

  assign reset_aged = &reset_age;

  // Switch between the source clocks
  clock_mux u_clock_mux (
    .clk_a        (clk_a_root),
    .clk_b        (clk_b_root),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .reset_active (reset_active),
    .reset_aged   (reset_aged),
    .rate_request (rate_request),
    .clk_core     (clk_core),
    .select       (select),
    .settled      (settled)
  );

  assign mux_settled = settled & (select == rate_request);

  // Divide the core clock by two, and stop it low in a core reset
  // The first reset clock clears the divider and the next one raises clk_ctl, at which the AXI slave sees the
  // reset and lowers its ready outputs. The following rising edge clears the slave's registers. clk_ctl stops
  // after that, but only once the slave reports it, its ready outputs and irq low, and the AXI channels
  // cleared by an AXI reset that its synchronizer has passed on, so that it also clears them from a random
  // power-up state. The order of the tests lets four-state simulation, in which the
  // reset age is unknown, take the same path from a cleared divider.
  always_comb begin
    if (reset_age[1] & axi_ports_clear)
      divider_next = 1'b0;
    else if (reset_active & reset_age[0])
      divider_next = ~ctl_divider;
    else if (reset_active)
      divider_next = 1'b0;
    else
      divider_next = ~ctl_divider;
  end

  always_ff @(posedge clk_core) begin
    ctl_divider <= divider_next;
  end

  // Mark the core clocks at which clk_ctl rises
  // A copy of the divider keeps its clock net free of data loads.
  always_ff @(posedge clk_core) begin
    ctl_phase <= divider_next;
  end

  assign ctl_rise = divider_next & ~ctl_phase;

  // Bypass the divider in test mode
  clock_select u_ctl_select (
    .clk_0   (ctl_divider),
    .clk_1   (clk_core),
    .select  (test_mode),
    .clk_out (clk_ctl)
  );

  // Hold the core and the AXI slave for 8 clk_ctl periods
  always_ff @(posedge clk_core) begin
    if (reset_age[1])
      hold_count <= 4'd0;
    else if (hold_count != 4'd15)
      hold_count <= hold_count + 4'd1;
  end

  always_ff @(posedge clk_core) begin
    core_rst <= reset_active | (hold_count != 4'd15);
  end

  // Warn the ports one clock ahead of core_rst
  assign core_rst_next = reset_active;

  // Synchronize the AXI reset
  sync_2ff u_sync_axi_rst (
    .clk (clk_ctl),
    .d   (axi_aresetn),
    .q   (axi_aresetn_sync)
  );

  // Reset the clk_ctl domain from core_rst alone
  // core_rst changes only at core clocks at which clk_ctl does not rise, so clk_ctl sees it at the same edge
  // in simulation and in silicon.
  assign ctl_rst = core_rst;

  // Reset the AXI channels from axi_aresetn alone
  // A core reset leaves the channels as they are, so that a transfer that it meets is still answered.
  assign axi_rst = ~axi_aresetn_sync;

  // Synchronize the observation reset
  sync_2ff u_sync_fab_rst (
    .clk (clk_fab_root),
    .d   (fab_rst_n),
    .q   (fab_rst_n_sync)
  );

  assign fab_rst = ~fab_rst_n_sync;

endmodule
