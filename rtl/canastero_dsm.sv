// Canastero-DSM top

module canastero_dsm #(
  parameter int NUM_BANDS = 2
) (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_fab,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         axi_aresetn,
  input  logic         fab_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  output logic         clk_smp_out,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [63:0]  smp_data,

  output logic         clk_ser_out,
  output logic         ser_valid,
  output logic [3:0]   ser_data,

  output logic         clk_ctl_out,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  input  logic         obs_in_valid,
  input  logic [511:0] obs_in_data,
  output logic         obs_out_valid,
  output logic [511:0] obs_out_data
);

  logic                    clk_core;
  logic                    clk_ctl;
  logic                    ctl_rise;
  logic                    clk_fab_root;
  logic                    core_rst;
  logic                    core_rst_next;
  logic                    ctl_rst;
  logic                    axi_ports_clear;
  logic                    axi_rst;
  logic                    fab_rst;
  logic                    mux_settled;
  logic                    rate;

  logic                    cfg_run;
  logic                    cfg_dither;
  logic [15:0]             cfg_gain;
  logic [15:0]             cfg_r2;
  logic [23:0]             cfg_ylimit;
  logic [NUM_BANDS-1:0]    cfg_band_en;
  logic [NUM_BANDS*8-1:0]  cfg_pos_a;
  logic [NUM_BANDS*8-1:0]  cfg_pos_b;
  logic [3:0]              plan_a;
  logic [3:0]              plan_b;
  logic [9:0]              cap_length;
  logic [NUM_BANDS-1:0]    cmd_retune;
  logic                    cmd_switch;
  logic                    switch_target;
  logic                    cmd_capture_arm;

  logic                    st_running;
  logic                    st_ramp_busy;
  logic                    switch_busy;
  logic                    same_rate;
  logic                    capture_busy;
  logic [15:0]             cnt_saturation;
  logic [31:0]             cnt_underrun;
  logic [10:0]             cap_count;
  logic [31:0]             slot_valid;
  logic                    ev_saturation;
  logic                    ev_switch_done;
  logic                    ev_capture_done;
  logic                    ev_ramp_done;
  logic                    ev_underrun;

  logic [NUM_BANDS-1:0]    tbl_req;
  logic                    tbl_write;
  logic                    tbl_bank;
  logic [7:0]              tbl_address;
  logic [63:0]             tbl_write_data;
  logic [NUM_BANDS-1:0]    tbl_ack;
  logic [NUM_BANDS*64-1:0] tbl_read_data;

  logic                    cap_req;
  logic [9:0]              cap_entry;
  logic [1:0]              cap_lane;
  logic                    cap_ack;
  logic [31:0]             cap_read_data;

  logic                    snap_req;
  logic                    snap_rate;
  logic [5:0]              snap_word;
  logic [2:0]              snap_lane;
  logic                    snap_ack;
  logic [31:0]             snap_read_data;

  logic                    switch_prep_req;
  logic                    switch_prep_rate;
  logic                    switch_prep_done;
  logic                    switch_stop_req;
  logic                    switch_stopped;
  logic [1023:0]           switch_state;
  logic                    switch_restart_req;
  logic                    switch_restore_valid;
  logic [1023:0]           switch_restore_state;

  logic                    unused_inputs;

  // Clocks and resets
  clock_reset u_clock_reset (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_fab         (clk_fab),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .axi_aresetn     (axi_aresetn),
    .fab_rst_n       (fab_rst_n),
    .rate_request    (rate),
    .axi_ports_clear (axi_ports_clear),
    .clk_core        (clk_core),
    .clk_ctl         (clk_ctl),
    .ctl_rise        (ctl_rise),
    .clk_fab_root    (clk_fab_root),
    .core_rst        (core_rst),
    .core_rst_next   (core_rst_next),
    .ctl_rst         (ctl_rst),
    .axi_rst         (axi_rst),
    .fab_rst         (fab_rst),
    .mux_settled     (mux_settled)
  );

  // Forward the clocks
  assign clk_smp_out = clk_core;
  assign clk_ser_out = clk_core;
  assign clk_ctl_out = clk_ctl;

  // Registers and memory bridge
  axi_csr #(
    .NUM_BANDS (NUM_BANDS)
  ) u_axi (
    .clk             (clk_ctl),
    .clk_core        (clk_core),
    .ctl_rise        (ctl_rise),
    .ctl_rst         (ctl_rst),
    .axi_rst         (axi_rst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr[15:2]),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr[15:2]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .ports_clear     (axi_ports_clear),
    .cfg_run         (cfg_run),
    .cfg_dither      (cfg_dither),
    .cfg_gain        (cfg_gain),
    .cfg_r2          (cfg_r2),
    .cfg_ylimit      (cfg_ylimit),
    .cfg_band_en     (cfg_band_en),
    .cfg_pos_a       (cfg_pos_a),
    .cfg_pos_b       (cfg_pos_b),
    .plan_a          (plan_a),
    .plan_b          (plan_b),
    .cap_length      (cap_length),
    .cmd_retune      (cmd_retune),
    .cmd_switch      (cmd_switch),
    .switch_target   (switch_target),
    .cmd_capture_arm (cmd_capture_arm),
    .st_running      (st_running),
    .st_ramp_busy    (st_ramp_busy),
    .rate            (rate),
    .switch_busy     (switch_busy),
    .same_rate       (same_rate),
    .capture_busy    (capture_busy),
    .cnt_saturation  (cnt_saturation),
    .cnt_underrun    (cnt_underrun),
    .cap_count       (cap_count),
    .slot_valid      (slot_valid),
    .ev_saturation   (ev_saturation),
    .ev_switch_done  (ev_switch_done),
    .ev_capture_done (ev_capture_done),
    .ev_ramp_done    (ev_ramp_done),
    .ev_underrun     (ev_underrun),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_bank        (tbl_bank),
    .tbl_address     (tbl_address),
    .tbl_write_data  (tbl_write_data),
    .tbl_ack         (tbl_ack),
    .tbl_read_data   (tbl_read_data),
    .cap_req         (cap_req),
    .cap_entry       (cap_entry),
    .cap_lane        (cap_lane),
    .cap_ack         (cap_ack),
    .cap_read_data   (cap_read_data),
    .snap_req        (snap_req),
    .snap_rate       (snap_rate),
    .snap_word       (snap_word),
    .snap_lane       (snap_lane),
    .snap_ack        (snap_ack),
    .snap_read_data  (snap_read_data)
  );

  // Modulator loop
  dsm_core #(
    .NUM_BANDS (NUM_BANDS)
  ) u_core (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .rst_next             (core_rst_next),
    .scan_en              (scan_en),
    .smp_valid            (smp_valid),
    .smp_ready            (smp_ready),
    .smp_data             (smp_data),
    .ser_valid            (ser_valid),
    .ser_data             (ser_data),
    .cfg_run              (cfg_run),
    .cfg_dither           (cfg_dither),
    .cfg_gain             (cfg_gain),
    .cfg_r2               (cfg_r2),
    .cfg_ylimit           (cfg_ylimit),
    .cfg_band_en          (cfg_band_en),
    .cfg_pos_a            (cfg_pos_a),
    .cfg_pos_b            (cfg_pos_b),
    .cmd_retune           (cmd_retune),
    .st_running           (st_running),
    .st_ramp_busy         (st_ramp_busy),
    .ev_saturation        (ev_saturation),
    .ev_ramp_done         (ev_ramp_done),
    .ev_underrun          (ev_underrun),
    .cnt_saturation       (cnt_saturation),
    .cnt_underrun         (cnt_underrun),
    .tbl_req              (tbl_req),
    .tbl_write            (tbl_write),
    .tbl_bank             (tbl_bank),
    .tbl_address          (tbl_address),
    .tbl_write_data       (tbl_write_data),
    .tbl_ack              (tbl_ack),
    .tbl_read_data        (tbl_read_data),
    .rate                 (rate),
    .switch_prep_req      (switch_prep_req),
    .switch_prep_rate     (switch_prep_rate),
    .switch_prep_done     (switch_prep_done),
    .switch_stop_req      (switch_stop_req),
    .switch_stopped       (switch_stopped),
    .switch_state         (switch_state),
    .switch_restart_req   (switch_restart_req),
    .switch_restore_valid (switch_restore_valid),
    .switch_restore_state (switch_restore_state)
  );

  // Capture buffer
  capture_buffer u_capture (
    .clk        (clk_core),
    .rst        (core_rst),
    .word_valid (ser_valid),
    .word_data  (ser_data),
    .cmd_arm    (cmd_capture_arm),
    .length     (cap_length),
    .busy       (capture_busy),
    .count      (cap_count),
    .ev_done    (ev_capture_done),
    .read_req   (cap_req),
    .read_entry (cap_entry),
    .read_lane  (cap_lane),
    .read_ack   (cap_ack),
    .read_data  (cap_read_data)
  );

  // Snapshots and rate switch
  snapshot_unit #(
    .NUM_BANDS (NUM_BANDS)
  ) u_snapshot (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .cmd_switch           (cmd_switch),
    .switch_target        (switch_target),
    .plan_a               (plan_a),
    .plan_b               (plan_b),
    .run                  (cfg_run),
    .loop_running         (st_running),
    .ramp_busy            (st_ramp_busy),
    .mux_settled          (mux_settled),
    .rate                 (rate),
    .busy                 (switch_busy),
    .same_rate            (same_rate),
    .slot_valid           (slot_valid),
    .ev_done              (ev_switch_done),
    .switch_prep_req      (switch_prep_req),
    .switch_prep_rate     (switch_prep_rate),
    .switch_prep_done     (switch_prep_done),
    .switch_stop_req      (switch_stop_req),
    .switch_stopped       (switch_stopped),
    .switch_state         (switch_state),
    .switch_restart_req   (switch_restart_req),
    .switch_restore_valid (switch_restore_valid),
    .switch_restore_state (switch_restore_state),
    .read_req             (snap_req),
    .read_rate            (snap_rate),
    .read_word            (snap_word),
    .read_lane            (snap_lane),
    .read_ack             (snap_ack),
    .read_data            (snap_read_data)
  );

  // Observation bus
  obs_pipeline u_obs (
    .clk       (clk_fab_root),
    .rst       (fab_rst),
    .in_valid  (obs_in_valid),
    .in_data   (obs_in_data),
    .out_valid (obs_out_valid),
    .out_data  (obs_out_data)
  );

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 32'd0;

  // Collect the inputs that no logic reads
  assign unused_inputs = ^{scan_in, axi_awprot, axi_arprot, axi_awaddr[1:0], axi_araddr[1:0]};

endmodule
