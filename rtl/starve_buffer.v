module starve_buffer #(
  parameter AS_ENTRIES = 48
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         write,
  input  wire [3:0]   write_select,
  input  wire [127:0] cw_word,
  input  wire [127:0] ccw_word,
  input  wire [127:0] park_cw_word,
  input  wire [127:0] park_ccw_word,
  input  wire         grant,
  input  wire [2:0]   oldest_next,
  input  wire [3:0]   second_next,
  input  wire         cw_request,
  input  wire         cw_sunk,
  input  wire         ccw_request,
  input  wire         ccw_sunk,
  output reg          oldest_valid,
  output reg  [15:0]  oldest_stamp,
  output reg          second_valid,
  output reg  [15:0]  second_stamp,
  output wire         third_valid,
  output wire         third_in_write,
  output wire [15:0]  third_stamp,
  output wire [15:0]  write_stamp,
  output reg          read_valid,
  output wire [127:0] read_word,
  output wire         free_one,
  output wire         free_two,
  output reg  [5:0]   count,
  output reg          record_valid,
  output wire         record_cw,
  output wire         record_ccw,
  output reg  [15:0]  record_stamp,
  output reg          held
);

  // stamp a is older than stamp b, (b - a) mod 2^16 in [1, 2^15)
  // the borrow into bit 15 comes from a compare tree over groups of four bits, to keep the compare shallow
  function older;
    input [15:0] a;
    input [15:0] b;
    reg   [15:0] a_low;
    reg   [15:0] b_low;
    reg   [3:0]  greater;
    reg   [3:0]  equal;
    reg          borrow;
    integer      g;
    begin
      a_low = {1'b0, a[14:0]};
      b_low = {1'b0, b[14:0]};
      for (g = 0; g < 4; g = g + 1) begin
        greater[g] = (a_low[4*g +: 4] > b_low[4*g +: 4]);
        equal[g] = (a_low[4*g +: 4] == b_low[4*g +: 4]);
      end
      borrow = greater[3] | (equal[3] & greater[2]) | (&equal[3:2] & greater[1]) | (&equal[3:1] & greater[0]);
      older = ~(a[15] ^ b[15] ^ borrow) & ~(&equal & (a[15] == b[15]));
    end
  endfunction

  // row number of a one-hot entry select
  function [5:0] row_of;
    input [AS_ENTRIES-1:0] select;
    integer e;
    begin
      row_of = 6'd0;
      for (e = 0; e < AS_ENTRIES; e = e + 1) begin
        if (select[e]) begin
          row_of = row_of | e[5:0];
        end
      end
    end
  endfunction

  reg                  write_valid;
  reg [127:0]          write_word;
  reg [AS_ENTRIES-1:0] write_entry;
  reg [5:0]            write_row;
  reg [AS_ENTRIES-1:0] oldest_entry;
  reg [5:0]            oldest_row;
  reg                  oldest_in_write;
  reg [AS_ENTRIES-1:0] second_entry;
  reg [5:0]            second_row;
  reg                  second_in_write;
  reg                  read_from_write;
  reg [127:0]          bypass_word;
  reg [5:0]            record_source;
  wire                 bypass_clk;
  wire [127:0]         read_data;

  wire [AS_ENTRIES-1:0]    entry_valid;
  wire [AS_ENTRIES-1:0]    write_older;
  wire [AS_ENTRIES-1:0]    matrix_third;
  wire [16*AS_ENTRIES-1:0] stamps;

  // the lowest free entry is found in groups of eight, which keeps the search to two short chains
  // an entry granted in this cycle is taken again when no other is free, since its new row is written a cycle
  // after the old one is read
  localparam GROUPS = (AS_ENTRIES + 7) / 8;
  localparam [5:0] FULL = AS_ENTRIES[5:0];
  localparam [5:0] ONE_FREE = FULL - 6'd1;

  reg [8*GROUPS-1:0]   unused;
  reg [GROUPS-1:0]     group_free;
  reg [GROUPS-1:0]     group_first;
  reg [8*GROUPS-1:0]   first_in_group;
  reg [AS_ENTRIES-1:0] first_unused;

  always @(*) begin : unused_search
    integer g;
    integer b;
    reg taken;
    unused = {(8*GROUPS){1'b0}};
    for (b = 0; b < AS_ENTRIES; b = b + 1) begin
      unused[b] = ~entry_valid[b] & ~(write_valid & write_entry[b]);
    end
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_free[g] = |unused[8*g +: 8];
      taken = 1'b0;
      for (b = 0; b < 8; b = b + 1) begin
        first_in_group[8*g + b] = unused[8*g + b] & ~taken;
        taken = taken | unused[8*g + b];
      end
    end
    taken = 1'b0;
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_first[g] = group_free[g] & ~taken;
      taken = taken | group_free[g];
    end
    for (b = 0; b < AS_ENTRIES; b = b + 1) begin
      first_unused[b] = group_first[b / 8] & first_in_group[b];
    end
  end

  wire [AS_ENTRIES-1:0] allocate = (|group_free) ? first_unused : oldest_entry;
  wire [5:0]            allocate_row = (|group_free) ? row_of(first_unused) : oldest_row;

  // write register
  wire [127:0] new_word = ({128{write_select[0]}} & cw_word) | ({128{write_select[1]}} & ccw_word) | ({128{write_select[2]}} & park_cw_word) | ({128{write_select[3]}} & park_ccw_word);

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write;
    end
  end

  always @(posedge clk) begin
    write_word <= new_word;
    write_entry <= allocate;
    write_row <= allocate_row;
  end

  wire write_granted = grant & oldest_in_write;

  age_matrix #(
    .AS_ENTRIES (AS_ENTRIES)
  ) u_age (
    .clk           (clk),
    .rst           (rst),
    .insert        (write_valid),
    .insert_select (write_entry),
    .insert_stamp  (write_word[31:16]),
    .remove        ({AS_ENTRIES{grant}} & oldest_entry),
    .exclude       (oldest_entry | second_entry),
    .valid         (entry_valid),
    .insert_older  (write_older),
    .oldest        (matrix_third),
    .stamps        (stamps)
  );

  // third oldest, over the stored entries and the write register
  reg [15:0] matrix_third_stamp;

  always @(*) begin : third_stamp_select
    integer e;
    matrix_third_stamp = 16'd0;
    for (e = 0; e < AS_ENTRIES; e = e + 1) begin
      matrix_third_stamp = matrix_third_stamp | ({16{matrix_third[e]}} & stamps[16*e +: 16]);
    end
  end

  wire                  write_unranked = write_valid & ~oldest_in_write & ~second_in_write;
  wire                  matrix_third_valid = |matrix_third;
  wire                  third_is_write = write_unranked & (~matrix_third_valid | (|(write_older & matrix_third)));
  wire [AS_ENTRIES-1:0] third_entry = third_is_write ? write_entry : matrix_third;
  wire [5:0]            third_row = third_is_write ? write_row : row_of(matrix_third);

  // admission compares a new entry with both candidates for the third place, so only the stored one is sent
  assign third_valid = matrix_third_valid | write_unranked;
  assign third_in_write = third_is_write;
  assign third_stamp = matrix_third_stamp;
  assign write_stamp = write_word[31:16];

  // oldest and second oldest entries, chosen by admission
  // an entry in the write register is in the matrix from the next cycle, unless it is granted now
  always @(posedge clk) begin
    if (rst) begin
      oldest_valid <= 1'b0;
      oldest_in_write <= 1'b0;
      second_valid <= 1'b0;
      second_in_write <= 1'b0;
    end else begin
      oldest_valid <= (oldest_next[0] & oldest_valid) | (oldest_next[1] & second_valid) | oldest_next[2];
      oldest_in_write <= oldest_next[2];
      second_valid <= (second_next[0] & second_valid) | (second_next[1] & oldest_valid) | second_next[2] | (second_next[3] & third_valid);
      second_in_write <= second_next[2];
    end
  end

  always @(posedge clk) begin
    if (oldest_next[2]) begin
      oldest_stamp <= new_word[31:16];
      oldest_entry <= allocate;
      oldest_row <= allocate_row;
    end else if (oldest_next[1]) begin
      oldest_stamp <= second_stamp;
      oldest_entry <= second_entry;
      oldest_row <= second_row;
    end
  end

  always @(posedge clk) begin
    if (second_next[1]) begin
      second_stamp <= oldest_stamp;
      second_entry <= oldest_entry;
      second_row <= oldest_row;
    end else if (second_next[2]) begin
      second_stamp <= new_word[31:16];
      second_entry <= allocate;
      second_row <= allocate_row;
    end else if (second_next[3]) begin
      second_stamp <= third_is_write ? write_word[31:16] : matrix_third_stamp;
      second_entry <= third_entry;
      second_row <= third_row;
    end
  end

  // macros, low and high halves of the request word
  sram_64x64_2p u_sram_lo (
    .clk   (clk),
    .ren   (grant & ~oldest_in_write),
    .raddr (oldest_row),
    .rdata (read_data[63:0]),
    .wen   (write_valid),
    .waddr (write_row),
    .wdata (write_word[63:0])
  );

  sram_64x64_2p u_sram_hi (
    .clk   (clk),
    .ren   (grant & ~oldest_in_write),
    .raddr (oldest_row),
    .rdata (read_data[127:64]),
    .wen   (write_valid),
    .waddr (write_row),
    .wdata (write_word[127:64])
  );

  // read return
  // an entry granted while still in the write register would read the row being written, so its word is
  // kept in the bypass register instead
  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_from_write <= 1'b0;
    end else begin
      read_valid <= grant;
      read_from_write <= write_granted;
    end
  end

  clock_gate u_bypass_gate (
    .clk     (clk),
    .en      (write_granted),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always @(posedge bypass_clk) begin
    bypass_word <= write_word;
  end

  assign read_word = read_from_write ? bypass_word : read_data;

  // entry count
  // both sums are formed from the flops alone, so the late write and grant only pick one
  wire [5:0] count_up = count + 6'd1;
  wire [5:0] count_down = count - 6'd1;
  wire [5:0] count_next = (write & ~grant) ? count_up : (grant & ~write) ? count_down : count;
  wire       room_next = (write & ~grant) ? (count_up < FULL) : ((grant & ~write) | free_one);

  always @(posedge clk) begin
    if (rst) begin
      count <= 6'd0;
    end else begin
      count <= count_next;
    end
  end

  assign free_one = (count < FULL);
  assign free_two = (count < ONE_FREE);

  // record of the oldest deflected request
  wire [15:0] cw_stamp = cw_word[31:16];
  wire [15:0] ccw_stamp = ccw_word[31:16];

  assign record_cw = record_valid & (cw_stamp == record_stamp) & (cw_word[11:6] == record_source);
  assign record_ccw = record_valid & (ccw_stamp == record_stamp) & (ccw_word[11:6] == record_source);

  wire record_kept = record_valid & ~(record_cw & cw_request & cw_sunk) & ~(record_ccw & ccw_request & ccw_sunk);
  wire cw_deflect = cw_request & ~cw_sunk;
  wire ccw_deflect = ccw_request & ~ccw_sunk;
  wire cw_records = cw_deflect & (~record_kept | older(cw_stamp, record_stamp));
  wire ccw_over_record = cw_records ? older(ccw_stamp, cw_stamp) : older(ccw_stamp, record_stamp);
  wire ccw_records = ccw_deflect & (~(record_kept | cw_deflect) | ccw_over_record);
  wire record_next = record_kept | cw_deflect | ccw_deflect;

  always @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      held <= 1'b0;
    end else begin
      record_valid <= record_next;
      held <= record_next & room_next;
    end
  end

  always @(posedge clk) begin
    if (ccw_records) begin
      record_stamp <= ccw_stamp;
      record_source <= ccw_word[11:6];
    end else if (cw_records) begin
      record_stamp <= cw_stamp;
      record_source <= cw_word[11:6];
    end
  end

endmodule
