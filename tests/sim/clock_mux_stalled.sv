// Clock mux whose enable chains clear in core reset

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic reset_active,
  input  logic reset_aged,
  input  logic rate_request,
  output logic clk_core,
  output logic select,
  output logic settled
);

  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic source_clk;
  logic enable_a_core;
  logic enable_b_core;

  // Request each gate in its own clock
  sync_2ff u_sync_a (
    .clk (clk_a),
    .d   (~select & ~enable_b & ~reset_active),
    .q   (enable_a)
  );

  sync_2ff u_sync_b (
    .clk (clk_b),
    .d   (select & ~enable_a & ~reset_active),
    .q   (enable_b)
  );

  // Gate and join the sources
  // The gates take no test enable, because in test mode the output select bypasses them.
  clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  clock_or u_join (
    .clk_0   (gated_a),
    .clk_1   (gated_b),
    .clk_out (source_clk)
  );

  // Select scan_clk in test mode
  clock_select u_output_select (
    .clk_0   (source_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  // Return both enables to the core clock
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_core (
    .clk (clk_core),
    .d   ({enable_b, enable_a}),
    .q   ({enable_b_core, enable_a_core})
  );

  // Check that only the selected gate is open
  assign settled = select ? (enable_b_core & ~enable_a_core) : (enable_a_core & ~enable_b_core);

  // Move the select only while settled
  // The select has no reset, because rate A is forced through the handshake while the core reset is active.
  // After eight clocks of core reset any handshake has settled and the select already holds rate A,
  // so loading it then changes nothing in hardware but clears an unknown select in simulation.
  always_ff @(posedge clk_core) begin
    if (settled | reset_aged)
      select <= ~reset_active & rate_request;
  end

endmodule
