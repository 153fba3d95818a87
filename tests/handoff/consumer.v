// Hand-off consumer top

module handoff_consumer (
  input          clk_a,
  input          clk_b,
  input          clk_fab,
  input          scan_clk,
  input          core_rst_n,
  input          axi_aresetn,
  input          fab_rst_n,
  input          test_mode,
  input          scan_en,
  input  [31:0]  scan_in,
  output [31:0]  scan_out,

  output         clk_smp_out,
  input          smp_valid,
  output         smp_ready,
  input  [63:0]  smp_data,

  output         clk_ser_out,
  output         ser_valid,
  output [3:0]   ser_data,

  output         clk_ctl_out,
  input          axi_awvalid,
  output         axi_awready,
  input  [15:0]  axi_awaddr,
  input  [2:0]   axi_awprot,
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input  [15:0]  axi_araddr,
  input  [2:0]   axi_arprot,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,
  output         irq,

  input          obs_in_valid,
  input  [511:0] obs_in_data,
  output         obs_out_valid,
  output [511:0] obs_out_data
);

  wire smp_valid_n;
  wire smp_valid_block;
  wire ser_valid_block;
  wire ser_valid_n;
  wire axi_awvalid_n;
  wire axi_awvalid_block;
  wire axi_awready_block;
  wire axi_awready_n;
  wire obs_in_valid_n;
  wire obs_in_valid_block;
  wire obs_out_valid_block;
  wire obs_out_valid_n;

  // Sample valid register on clk_smp_out
  DFFHQNx1_ASAP7_75t_R smp_valid_reg (.CLK(clk_smp_out), .D(smp_valid), .QN(smp_valid_n));
  INVx1_ASAP7_75t_R smp_valid_inv (.A(smp_valid_n), .Y(smp_valid_block));

  // Serializer valid register on clk_ser_out
  DFFHQNx1_ASAP7_75t_R ser_valid_reg (.CLK(clk_ser_out), .D(ser_valid_block), .QN(ser_valid_n));
  INVx1_ASAP7_75t_R ser_valid_inv (.A(ser_valid_n), .Y(ser_valid));

  // AXI write address handshake registers on clk_ctl_out
  DFFHQNx1_ASAP7_75t_R axi_awvalid_reg (.CLK(clk_ctl_out), .D(axi_awvalid), .QN(axi_awvalid_n));
  INVx1_ASAP7_75t_R axi_awvalid_inv (.A(axi_awvalid_n), .Y(axi_awvalid_block));
  DFFHQNx1_ASAP7_75t_R axi_awready_reg (.CLK(clk_ctl_out), .D(axi_awready_block), .QN(axi_awready_n));
  INVx1_ASAP7_75t_R axi_awready_inv (.A(axi_awready_n), .Y(axi_awready));

  // Observation valid registers on clk_fab
  DFFHQNx1_ASAP7_75t_R obs_in_valid_reg (.CLK(clk_fab), .D(obs_in_valid), .QN(obs_in_valid_n));
  INVx1_ASAP7_75t_R obs_in_valid_inv (.A(obs_in_valid_n), .Y(obs_in_valid_block));
  DFFHQNx1_ASAP7_75t_R obs_out_valid_reg (.CLK(clk_fab), .D(obs_out_valid_block), .QN(obs_out_valid_n));
  INVx1_ASAP7_75t_R obs_out_valid_inv (.A(obs_out_valid_n), .Y(obs_out_valid));

  canastero_dsm u_block (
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
    .smp_valid(smp_valid_block),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .clk_ser_out(clk_ser_out),
    .ser_valid(ser_valid_block),
    .ser_data(ser_data),
    .clk_ctl_out(clk_ctl_out),
    .axi_awvalid(axi_awvalid_block),
    .axi_awready(axi_awready_block),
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
    .obs_in_valid(obs_in_valid_block),
    .obs_in_data(obs_in_data),
    .obs_out_valid(obs_out_valid_block),
    .obs_out_data(obs_out_data)
  );

endmodule
