module retry_bank (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         write,
  input  wire [127:0] write_word,
  input  wire         grant,
  output reg          head_valid,
  output reg  [127:0] head_word,
  output reg          next_valid,
  output wire [15:0]  next_stamp,
  output wire         full,
  output wire         empty,
  output wire         alone,
  output reg          reading,
  output wire [15:0]  read_stamp,
  output reg  [7:0]   level
);

  reg         pending_valid;
  reg [127:0] pending_word;
  reg [127:0] next_word;
  reg [7:0]   write_pointer;
  reg [7:0]   read_pointer;
  wire        head_clk;
  wire        next_clk;
  wire [7:0]  level_up = level + 8'd1;
  wire [7:0]  level_down = level - 8'd1;
  wire [7:0]  read_pointer_next = read_pointer + 8'd1;
  wire [127:0] read_data;

  // rows written at an earlier edge and not yet read
  wire rows_ready = (write_pointer != read_pointer);

  assign full = level[7];
  assign empty = (level == 8'd0);
  assign alone = (level == 8'd1);
  assign read_stamp = read_data[31:16];
  assign next_stamp = next_word[31:16];

  // head and next flops
  // a granted head is replaced at the same edge by the next request. the row read that the grant starts
  // refills the next flops a cycle later, and a grant in that cycle takes its head from the returning row.
  // when the request after the new head is still in the write register, it goes to the next flops from
  // there, since its row is being written at this edge.
  wire pair = (level == 8'd2);
  wire straight = write & (empty | (grant & alone));
  wire straight_next = write & ((alone & ~grant) | (pair & grant));
  wire read_start = grant & rows_ready;
  wire take_pending = grant & pending_valid & ~rows_ready;
  wire read_to_next = reading & ~grant;
  wire head_load = grant | straight;
  wire next_load = read_to_next | take_pending | straight_next;

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      reading <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~grant) | (grant & (next_valid | reading)) | straight;
      next_valid <= (next_valid & ~grant) | next_load;
      reading <= read_start;
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_next_gate (
    .clk     (clk),
    .en      (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always @(posedge head_clk) begin
    head_word <= ~grant ? write_word : (next_valid ? next_word : (reading ? read_data : write_word));
  end

  always @(posedge next_clk) begin
    next_word <= read_to_next ? read_data : (pending_valid ? pending_word : write_word);
  end

  // write register, written to its row at the end of the next cycle
  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write & ~straight & ~straight_next;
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
