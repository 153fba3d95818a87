// Capture buffer

module capture_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [3:0]  word_data,
  input  logic        cmd_arm,
  input  logic [9:0]  length,
  output logic        busy,
  output logic [10:0] count,
  output logic        ev_done,
  input  logic        read_req,
  input  logic [9:0]  read_entry,
  input  logic [1:0]  read_lane,
  output logic        read_ack,
  output logic [31:0] read_data
);

  logic         arm_previous;
  logic         arm_start;
  logic [9:0]   last_entry;
  logic [4:0]   word_index;
  logic [127:0] entry_data;
  logic         write_valid;
  logic         last_word;
  logic         done_now;
  logic         done_first;
  logic         read_go;
  logic         read_issued;
  logic [1:0]   ram_index;
  logic [7:0]   ram_address;
  logic [3:0]   ram_enable;
  logic [127:0] ram_read_data [4];
  logic [127:0] read_word;

  // Detect the arm command
  always_ff @(posedge clk) begin
    if (rst)
      arm_previous <= 1'b0;
    else
      arm_previous <= cmd_arm;
  end

  assign arm_start = cmd_arm & ~arm_previous & ~busy;

  // Track the capture
  assign last_word = busy & word_valid & (word_index == 5'd31);
  assign done_now  = last_word & (count[9:0] == last_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      count       <= 11'd0;
      word_index  <= 5'd0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= last_word;
      if (arm_start) begin
        busy       <= 1'b1;
        count      <= 11'd0;
        word_index <= 5'd0;
      end else begin
        if (busy && word_valid)
          word_index <= word_index + 5'd1;
        if (done_now)
          busy <= 1'b0;
        if (write_valid)
          count <= count + 11'd1;
      end
    end
  end

  // Keep the length of this capture
  always_ff @(posedge clk) begin
    if (arm_start)
      last_entry <= length;
  end

  // Pack 32 words into an entry, word 0 lowest
  always_ff @(posedge clk) begin
    if (busy && word_valid)
      entry_data <= {word_data, entry_data[127:4]};
  end

  // Stretch the done event to two clocks
  always_ff @(posedge clk) begin
    if (rst) begin
      done_first <= 1'b0;
      ev_done    <= 1'b0;
    end else begin
      done_first <= done_now;
      ev_done    <= done_now | done_first;
    end
  end

  // Serve a read when no entry is written
  assign read_go = read_req & ~read_ack & ~read_issued & ~write_valid;

  // Share the memory port
  assign ram_index   = write_valid ? count[9:8] : read_entry[9:8];
  assign ram_address = write_valid ? count[7:0] : read_entry[7:0];

  always_comb begin
    for (int i = 0; i < 4; i++)
      ram_enable[i] = (write_valid | read_go) & (ram_index == 2'(i));
  end

  sram_256x128 u_ram_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (entry_data),
    .read_data  (ram_read_data[0])
  );

  sram_256x128 u_ram_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (entry_data),
    .read_data  (ram_read_data[1])
  );

  sram_256x128 u_ram_2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (entry_data),
    .read_data  (ram_read_data[2])
  );

  sram_256x128 u_ram_3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (write_valid),
    .address    (ram_address),
    .write_data (entry_data),
    .read_data  (ram_read_data[3])
  );

  // Return the lane in the clock after the read
  assign read_word = ram_read_data[read_entry[9:8]];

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
      read_data <= read_word[32*read_lane +: 32];
  end

endmodule
