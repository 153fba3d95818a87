// Routed hand-off consumer top

module route_consumer (
  input  smp_valid,
  output smp_ready,
  input  smp_data_63,
  input  axi_awaddr_2,
  output axi_rdata_31,
  input  ctl_data,
  output ctl_capture,
  input  clk_a,
  output ser_data_0,
  input  ser_data_in,
  output ser_capture,
  input  obs_in_data_0,
  input  obs_in_data_1,
  input  obs_in_data_511,
  output obs_out_data_0,
  output obs_out_data_511
);

  wire smp_valid_block;
  wire smp_ready_block;
  wire [63:0] smp_data_block;
  wire [15:0] axi_awaddr_block;
  wire [31:0] axi_rdata_block;
  wire clk_ctl_out_block;
  wire clk_a_block;
  wire [3:0] ser_data_block;
  wire clk_ser_out_block;
  wire [511:0] obs_in_data_block;
  wire [511:0] obs_out_data_block;

  // North edge, samples
  BUFx2_ASAP7_75t_R smp_valid_buf (.A(smp_valid), .Y(smp_valid_block));
  BUFx2_ASAP7_75t_R smp_ready_buf (.A(smp_ready_block), .Y(smp_ready));
  BUFx2_ASAP7_75t_R smp_data_63_buf (.A(smp_data_63), .Y(smp_data_block[63]));

  // North edge, AXI4-Lite and its forwarded clock
  BUFx2_ASAP7_75t_R axi_awaddr_2_buf (.A(axi_awaddr_2), .Y(axi_awaddr_block[2]));
  BUFx2_ASAP7_75t_R axi_rdata_31_buf (.A(axi_rdata_block[31]), .Y(axi_rdata_31));
  DFFHQNx1_ASAP7_75t_R ctl_reg (.CLK(clk_ctl_out_block), .D(ctl_data), .QN(ctl_capture));

  // South edge, source clock, serializer word and its forwarded clock
  BUFx2_ASAP7_75t_R clk_a_buf (.A(clk_a), .Y(clk_a_block));
  BUFx2_ASAP7_75t_R ser_data_0_buf (.A(ser_data_block[0]), .Y(ser_data_0));
  DFFHQNx1_ASAP7_75t_R ser_reg (.CLK(clk_ser_out_block), .D(ser_data_in), .QN(ser_capture));

  // West edge, observation inputs, two of them on neighbouring tracks
  BUFx2_ASAP7_75t_R obs_in_data_0_buf (.A(obs_in_data_0), .Y(obs_in_data_block[0]));
  BUFx2_ASAP7_75t_R obs_in_data_1_buf (.A(obs_in_data_1), .Y(obs_in_data_block[1]));
  BUFx2_ASAP7_75t_R obs_in_data_511_buf (.A(obs_in_data_511), .Y(obs_in_data_block[511]));

  // East edge, observation outputs
  BUFx2_ASAP7_75t_R obs_out_data_0_buf (.A(obs_out_data_block[0]), .Y(obs_out_data_0));
  BUFx2_ASAP7_75t_R obs_out_data_511_buf (.A(obs_out_data_block[511]), .Y(obs_out_data_511));

  canastero_dsm u_block (
    .smp_valid(smp_valid_block),
    .smp_ready(smp_ready_block),
    .smp_data(smp_data_block),
    .axi_awaddr(axi_awaddr_block),
    .axi_rdata(axi_rdata_block),
    .clk_ctl_out(clk_ctl_out_block),
    .clk_a(clk_a_block),
    .ser_data(ser_data_block),
    .clk_ser_out(clk_ser_out_block),
    .obs_in_data(obs_in_data_block),
    .obs_out_data(obs_out_data_block)
  );

endmodule
