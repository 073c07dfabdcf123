module req_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         as_write,
  input  wire [127:0] as_word,
  output wire         as_room,
  input  wire         retry_cw_write,
  input  wire [127:0] retry_cw_word,
  output wire         retry_cw_room,
  input  wire         retry_ccw_write,
  input  wire [127:0] retry_ccw_word,
  output wire         retry_ccw_room,
  input  wire         arrival_cw_write,
  input  wire [127:0] arrival_cw_word,
  output wire         arrival_cw_room,
  input  wire         arrival_ccw_write,
  input  wire [127:0] arrival_ccw_word,
  output wire         arrival_ccw_room,
  output reg          slc_req_valid,
  output reg  [127:0] slc_req_data,
  input  wire         slc_req_ready
);

  localparam SOURCES = 5;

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

  // queues, one per source: anti-starvation, cw retry, ccw retry, cw arrival, ccw arrival
  // each queue is two entries with a write and a read pointer, so a pop moves no word
  reg  [1:0]   count [0:SOURCES-1];
  reg  [127:0] entry_0 [0:SOURCES-1];
  reg  [127:0] entry_1 [0:SOURCES-1];
  reg  [15:0]  head_stamp [0:SOURCES-1];
  reg  [SOURCES-1:0] write_slot;
  reg  [SOURCES-1:0] read_slot;
  wire [127:0] push_word [0:SOURCES-1];
  wire [127:0] head [0:SOURCES-1];
  wire [SOURCES-1:0] push;
  wire [SOURCES-1:0] head_valid;
  wire [SOURCES-1:0] pop;

  assign push = {arrival_ccw_write, arrival_cw_write, retry_ccw_write, retry_cw_write, as_write};
  assign push_word[0] = as_word;
  assign push_word[1] = retry_cw_word;
  assign push_word[2] = retry_ccw_word;
  assign push_word[3] = arrival_cw_word;
  assign push_word[4] = arrival_ccw_word;

  // room ignores a pop in the same cycle, so it comes straight from the count flops
  // an anti-starvation read lands one cycle after its grant, so a landing read also takes room
  assign as_room = (count[0] == 2'd0) | ((count[0] == 2'd1) & ~as_write);
  assign retry_cw_room = ~count[1][1];
  assign retry_ccw_room = ~count[2][1];
  assign arrival_cw_room = ~count[3][1];
  assign arrival_ccw_room = ~count[4][1];

  always @(posedge clk) begin : pointer_update
    integer s;
    for (s = 0; s < SOURCES; s = s + 1) begin
      if (rst) begin
        count[s] <= 2'd0;
        write_slot[s] <= 1'b0;
        read_slot[s] <= 1'b0;
      end else begin
        if (push[s] & ~pop[s]) begin
          count[s] <= count[s] + 2'd1;
        end else if (pop[s] & ~push[s]) begin
          count[s] <= count[s] - 2'd1;
        end
        write_slot[s] <= write_slot[s] ^ push[s];
        read_slot[s] <= read_slot[s] ^ pop[s];
      end
    end
  end

  // stamps of the queue heads in flops of their own, so the pick starts from flops
  always @(posedge clk) begin : head_stamp_update
    integer s;
    for (s = 0; s < SOURCES; s = s + 1) begin
      if (pop[s] & count[s][1]) begin
        head_stamp[s] <= read_slot[s] ? entry_0[s][31:16] : entry_1[s][31:16];
      end else if (push[s] & ((count[s] == 2'd0) | (pop[s] & (count[s] == 2'd1)))) begin
        head_stamp[s] <= push_word[s][31:16];
      end
    end
  end

  always @(posedge clk) begin : entry_update
    integer s;
    for (s = 0; s < SOURCES; s = s + 1) begin
      if (push[s] & ~write_slot[s]) begin
        entry_0[s] <= push_word[s];
      end
      if (push[s] & write_slot[s]) begin
        entry_1[s] <= push_word[s];
      end
    end
  end

  // oldest head, ties in source order
  genvar i;
  genvar j;
  wire [SOURCES-1:0] pick;
  wire [SOURCES-1:0] ahead [0:SOURCES-1];

  generate
    for (i = 0; i < SOURCES; i = i + 1) begin : g_head
      assign head[i] = read_slot[i] ? entry_1[i] : entry_0[i];
      assign head_valid[i] = (count[i] != 2'd0);
      for (j = 0; j < SOURCES; j = j + 1) begin : g_pair
        if (j == i) begin : g_self
          assign ahead[i][j] = 1'b1;
        end else if (j > i) begin : g_later
          assign ahead[i][j] = ~head_valid[j] | ~older(head_stamp[j], head_stamp[i]);
        end else begin : g_earlier
          assign ahead[i][j] = ~head_valid[j] | older(head_stamp[i], head_stamp[j]);
        end
      end
      assign pick[i] = head_valid[i] & (&ahead[i]);
    end
  endgenerate

  // output register
  // slc_req_ready arrives late in the cycle, so it reaches the pointers, counts and head stamps but no queue
  // word, and the output word loads through a clock gate
  wire load = ~slc_req_valid | slc_req_ready;
  wire data_clk;

  assign pop = {SOURCES{load}} & pick;

  reg [127:0] pick_word;

  always @(*) begin : pick_select
    integer s;
    pick_word = 128'd0;
    for (s = 0; s < SOURCES; s = s + 1) begin
      pick_word = pick_word | ({128{pick[s]}} & head[s]);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slc_req_valid <= 1'b0;
    end else if (load) begin
      slc_req_valid <= |head_valid;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    slc_req_data <= pick_word;
  end

endmodule
