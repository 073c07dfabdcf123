module retry_bank (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         write,
  input  wire [127:0] write_word,
  input  wire         grant,
  output reg          head_valid,
  output reg  [127:0] head_word,
  output wire         full,
  output wire         empty,
  output wire         alone,
  output reg          reading,
  output wire [15:0]  read_stamp,
  output reg          waiting,
  output reg  [7:0]   level
);

  reg         pending_valid;
  reg [127:0] pending_word;
  reg [7:0]   write_pointer;
  reg [7:0]   read_pointer;
  wire        head_clk;
  wire [7:0]  level_up = level + 8'd1;
  wire [7:0]  level_down = level - 8'd1;
  wire [7:0]  read_pointer_next = read_pointer + 8'd1;
  wire [127:0] read_data;

  // rows written at an earlier edge and not yet read
  wire rows_ready = (write_pointer != read_pointer);

  assign full = level[7];
  assign empty = (level == 8'd0);
  assign alone = head_valid & (level == 8'd1);
  assign read_stamp = read_data[31:16];

  // head flops
  // a granted head starts the read of the next row at once, and the bank has no head until the row returns
  // when the next request is still in the write register, a grant takes it from there, since its row is
  // being written at this edge. it waits a cycle in the head flops before it is valid, as a read would.
  wire bypass = pending_valid & ~rows_ready;
  wire straight = write & (empty | (grant & alone));
  wire take_pending = grant & bypass;
  wire read_start = grant & rows_ready;
  wire head_load = reading | take_pending | straight;

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      reading <= 1'b0;
      waiting <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~grant) | reading | waiting | straight;
      reading <= read_start;
      waiting <= take_pending;
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always @(posedge head_clk) begin
    head_word <= reading ? read_data : (pending_valid ? pending_word : write_word);
  end

  // write register, written to its row at the end of the next cycle
  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write & ~straight;
    end
  end

  always @(posedge clk) begin
    pending_word <= write_word;
  end

  // row pointers and count
  // a request taken from the write register is still written to its row, which is then counted as read, and
  // the count's sums come from the flops alone, so the late grant and write only pick one
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      level <= 8'd0;
    end else begin
      if (pending_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_start | take_pending) begin
        read_pointer <= read_pointer_next;
      end
      if (write & ~grant) begin
        level <= level_up;
      end else if (grant & ~write) begin
        level <= level_down;
      end
    end
  end

  // macros, low and high halves of the request word
  sram_128x64_2p u_sram_lo (
    .clk   (clk),
    .ren   (read_start),
    .raddr (read_pointer[6:0]),
    .rdata (read_data[63:0]),
    .wen   (pending_valid),
    .waddr (write_pointer[6:0]),
    .wdata (pending_word[63:0])
  );

  sram_128x64_2p u_sram_hi (
    .clk   (clk),
    .ren   (read_start),
    .raddr (read_pointer[6:0]),
    .rdata (read_data[127:64]),
    .wen   (pending_valid),
    .waddr (write_pointer[6:0]),
    .wdata (pending_word[127:64])
  );

endmodule
