module rsp_buffer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         offer,
  input  wire         push,
  input  wire [319:0] push_beat,
  output wire         full,
  output reg  [6:0]   level,
  output wire         head_valid,
  output wire [319:0] head_beat,
  input  wire         pop
);

  reg          no_room;
  reg          last_row;
  reg          record_valid;
  reg  [29:0]  record_key;
  reg          write_valid;
  reg  [319:0] write_beat;
  reg  [6:0]   write_pointer;
  reg  [6:0]   read_pointer;
  reg          read_enable;
  reg  [5:0]   read_row;
  reg          read_return;
  wire [319:0] read_beat;
  reg  [2:0]   prefetch_valid;
  reg  [319:0] prefetch_0;
  reg  [319:0] prefetch_1;
  reg  [319:0] prefetch_2;
  wire         write_clk;
  wire         prefetch_0_clk;
  wire         prefetch_1_clk;
  wire         prefetch_2_clk;

  // beat count
  // level counts a beat from the cycle of its push, wherever the beat is held, and the flags keep the buffer
  // at 64 beats or fewer
  wire [6:0] level_next = level + {6'd0, push} - {6'd0, pop};

  always @(posedge clk) begin
    if (rst) begin
      level <= 7'd0;
      no_room <= 1'b0;
      last_row <= 1'b0;
    end else begin
      level <= level_next;
      no_room <= (level_next == 7'd64);
      last_row <= (level_next >= 7'd63);
    end
  end

  // row held for the oldest beat deflected for lack of room
  // the beat is known by its stamp, transaction id and beat index, sideband bits 29:0
  wire [29:0] offer_key = push_beat[317:288];
  wire        offer_recorded = record_valid & (offer_key == record_key);
  wire [15:0] record_distance = record_key[15:0] - offer_key[15:0];
  wire        offer_older = (record_distance != 16'd0) & ~record_distance[15];
  wire        record_take = offer & full & (~record_valid | offer_older);

  assign full = no_room | (last_row & record_valid & ~offer_recorded);

  always @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (record_take) begin
      record_valid <= 1'b1;
    end else if (push & offer_recorded) begin
      record_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (record_take) begin
      record_key <= offer_key;
    end
  end

  // write register
  clock_gate u_write_gate (
    .clk     (clk),
    .en      (push),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always @(posedge write_clk) begin
    write_beat <= push_beat;
  end

  // read issue and bypass
  // every beat is written to its row, which keeps the macro write pins straight from flops, and a beat that
  // bypasses into the prefetch flops marks its row as read, so reads only reach rows written at an earlier edge
  wire       rows_unread = (write_pointer != read_pointer);
  wire [2:0] prefetch_count = {2'd0, prefetch_valid[0]} + {2'd0, prefetch_valid[1]} + {2'd0, prefetch_valid[2]};
  wire [2:0] committed = prefetch_count + {2'd0, read_enable} + {2'd0, read_return};
  wire       slot_free = (committed < 3'd3) | (pop & (committed == 3'd3));
  wire       issue = rows_unread & slot_free;
  wire       bypass = write_valid & ~rows_unread & ~read_enable & ~read_return & slot_free;

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      read_enable <= 1'b0;
      read_return <= 1'b0;
    end else begin
      write_valid <= push;
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (issue | bypass) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_enable <= issue;
      read_return <= read_enable;
    end
  end

  always @(posedge clk) begin
    read_row <= read_pointer[5:0];
  end

  // macros
  sram_64x64_2p u_sram_0 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_beat[63:0]),
    .wen   (write_valid),
    .waddr (write_pointer[5:0]),
    .wdata (write_beat[63:0])
  );

  sram_64x64_2p u_sram_1 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_beat[127:64]),
    .wen   (write_valid),
    .waddr (write_pointer[5:0]),
    .wdata (write_beat[127:64])
  );

  sram_64x64_2p u_sram_2 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_beat[191:128]),
    .wen   (write_valid),
    .waddr (write_pointer[5:0]),
    .wdata (write_beat[191:128])
  );

  sram_64x64_2p u_sram_3 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_beat[255:192]),
    .wen   (write_valid),
    .waddr (write_pointer[5:0]),
    .wdata (write_beat[255:192])
  );

  sram_64x64_2p u_sram_4 (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (read_beat[319:256]),
    .wen   (write_valid),
    .waddr (write_pointer[5:0]),
    .wdata (write_beat[319:256])
  );

  // prefetch slots
  wire         arrive = read_return | bypass;
  wire [319:0] arrive_beat = read_return ? read_beat : write_beat;
  wire [2:0]   kept = pop ? {1'b0, prefetch_valid[2:1]} : prefetch_valid;
  wire [2:0]   shift = {1'b0, {2{pop}} & prefetch_valid[2:1]};
  wire [2:0]   fill = {arrive & kept[1] & ~kept[2], arrive & kept[0] & ~kept[1], arrive & ~kept[0]};
  wire [2:0]   load = shift | fill;

  always @(posedge clk) begin
    if (rst) begin
      prefetch_valid <= 3'd0;
    end else begin
      prefetch_valid <= kept | fill;
    end
  end

  clock_gate u_prefetch_0_gate (
    .clk     (clk),
    .en      (load[0]),
    .scan_en (scan_en),
    .gclk    (prefetch_0_clk)
  );

  clock_gate u_prefetch_1_gate (
    .clk     (clk),
    .en      (load[1]),
    .scan_en (scan_en),
    .gclk    (prefetch_1_clk)
  );

  clock_gate u_prefetch_2_gate (
    .clk     (clk),
    .en      (load[2]),
    .scan_en (scan_en),
    .gclk    (prefetch_2_clk)
  );

  always @(posedge prefetch_0_clk) begin
    prefetch_0 <= shift[0] ? prefetch_1 : arrive_beat;
  end

  always @(posedge prefetch_1_clk) begin
    prefetch_1 <= shift[1] ? prefetch_2 : arrive_beat;
  end

  always @(posedge prefetch_2_clk) begin
    prefetch_2 <= arrive_beat;
  end

  assign head_valid = prefetch_valid[0];
  assign head_beat = prefetch_0;

endmodule
