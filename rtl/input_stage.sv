// Sample input stage

module input_stage #(
  parameter int COPIES = 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                active,
  input  logic                accept,
  input  logic                smp_valid,
  input  logic [63:0]         smp_data,
  input  logic                dither,
  input  logic                gain_load,
  input  logic [15:0]         gain,
  input  logic                lfsr_init,
  input  logic                count_clear,
  input  logic                inject_enable,
  input  logic [3:0][9:0]     inject_value,
  output logic [3:0][9:0]     sample,
  output logic [3:0][9:0]     sample_previous,
  output logic [COPIES-1:0][3:0][4:0][2:0] sample_digit,
  output logic                ev_underrun,
  output logic [31:0]         cnt_underrun
);

  // Step a lane's LFSR eight times
  function automatic logic [22:0] advance(input logic [22:0] state);
    logic [22:0] value;
    value = state;
    for (int n = 0; n < 8; n++) begin
      value = {value[21:0], value[22] ^ value[17]};
    end
    return value;
  endfunction

  // Recode the gain when a new set is loaded
  logic [8:0][2:0] gain_digit;
  logic [8:0][2:0] gain_code;

  booth_recoder #(.WIDTH(17)) u_gain_code (
    .value ({1'b0, gain}),
    .digit (gain_code)
  );

  always_ff @(posedge clk) begin
    if (gain_load) begin
      gain_digit <= gain_code;
    end
  end

  // Step the dither sources once per accepted block
  logic [3:0][22:0] lfsr;
  logic             take;
  logic             underrun;

  assign take = accept & smp_valid;
  assign underrun = accept & ~smp_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst || lfsr_init) begin
        lfsr[i] <= 23'h5A5A5A + 23'(i);
      end else if (take) begin
        lfsr[i] <= advance(lfsr[i]);
      end
    end
  end

  // Count zero blocks and stretch each event to two clocks
  logic underrun_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_last <= 1'b0;
      ev_underrun <= 1'b0;
      cnt_underrun <= '0;
    end else begin
      underrun_last <= underrun;
      ev_underrun <= underrun | underrun_last;
      if (count_clear) begin
        cnt_underrun <= '0;
      end else if (underrun && cnt_underrun != '1) begin
        cnt_underrun <= cnt_underrun + 32'd1;
      end
    end
  end

  // Run the datapath only while blocks pass through it
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Register the port with the dither of each lane
  logic [3:0][15:0] port_sample;
  logic [3:0][20:0] port_dither;
  logic             port_take;

  always_ff @(posedge datapath_clk) begin
    port_take <= take;
    for (int i = 0; i < 4; i++) begin
      port_sample[i] <= smp_data[16*i+:16];
      port_dither[i] <= dither ? lfsr[i][20:0] : 21'h100000;
    end
  end

  // Multiply by the gain and add the dither in carry-save form
  logic [3:0][1:0][33:0] product;
  logic                  product_take;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [8:0][33:0]  rows;
    logic              top;
    logic [33:0]       correction;
    logic [11:0][33:0] operand;
    logic [1:0][33:0]  sum;

    booth_rows #(
      .DATA_WIDTH (16),
      .DIGITS     (9),
      .SHIFT      (0),
      .WIDTH      (34)
    ) u_rows (
      .data         (port_sample[i]),
      .digit        (gain_digit),
      .row          (rows),
      .negative_top (top),
      .correction   (correction)
    );

    for (genvar p = 0; p < 9; p++) begin : g_place
      assign operand[p] = rows[p];
    end

    assign operand[9] = 34'(top) << 16;
    assign operand[10] = 34'(port_dither[i]);
    assign operand[11] = correction;

    csa_tree #(
      .COUNT   (12),
      .WIDTH   (34),
      .OUTPUTS (2)
    ) u_tree (
      .operand (operand),
      .result  (sum)
    );

    always_ff @(posedge datapath_clk) begin
      product[i] <= sum;
    end
  end

  always_ff @(posedge datapath_clk) begin
    product_take <= port_take;
  end

  // Requantize to ten bits and saturate, or give a zero block
  logic [3:0][9:0] quantized;

  for (genvar i = 0; i < 4; i++) begin : g_quantize
    logic [33:0] total;
    logic [12:0] shifted;

    assign total = product[i][0] + product[i][1];
    assign shifted = total[33:21];

    always_comb begin
      if (!product_take) begin
        quantized[i] = '0;
      end else if (shifted[12:9] == {4{shifted[9]}}) begin
        quantized[i] = shifted[9:0];
      end else begin
        quantized[i] = {shifted[12], {9{~shifted[12]}}};
      end
    end
  end

  logic [3:0][9:0] loop_input;

  assign loop_input = inject_enable ? inject_value : quantized;

  always_ff @(posedge datapath_clk) begin
    sample <= loop_input;
    sample_previous <= sample;
  end

  // Recode each input once for every product that takes it. Each reader gets its own copy of
  // the digits, because the bands and the decision unit lie far apart.
  logic [3:0][4:0][2:0] input_code;

  for (genvar i = 0; i < 4; i++) begin : g_code
    booth_recoder #(.WIDTH(10)) u_input_code (
      .value (loop_input[i]),
      .digit (input_code[i])
    );
  end

  always_ff @(posedge datapath_clk) begin
    for (int c = 0; c < COPIES; c++) begin
      sample_digit[c] <= input_code;
    end
  end

endmodule
