module age_matrix #(
  parameter AS_ENTRIES = 48
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      insert,
  input  wire [AS_ENTRIES-1:0]     insert_select,
  input  wire [15:0]               insert_stamp,
  input  wire [AS_ENTRIES-1:0]     remove,
  input  wire [AS_ENTRIES-1:0]     exclude,
  output reg  [AS_ENTRIES-1:0]     valid,
  output wire [AS_ENTRIES-1:0]     insert_older,
  output wire [AS_ENTRIES-1:0]     oldest,
  output wire [16*AS_ENTRIES-1:0]  stamps
);

  localparam PAIRS = AS_ENTRIES * (AS_ENTRIES - 1) / 2;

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

  // bit of the pair (i, j), i < j, in the triangle
  function integer pair;
    input integer i;
    input integer j;
    begin
      pair = i * AS_ENTRIES - i * (i + 1) / 2 + j - i - 1;
    end
  endfunction

  reg  [15:0]      stamp [0:AS_ENTRIES-1];
  reg  [PAIRS-1:0] pair_older;
  wire [AS_ENTRIES-1:0] row_older [0:AS_ENTRIES-1];

  // stored stamps
  always @(posedge clk) begin : stamp_update
    integer i;
    for (i = 0; i < AS_ENTRIES; i = i + 1) begin
      if (insert & insert_select[i]) begin
        stamp[i] <= insert_stamp;
      end
    end
  end

  genvar e;
  genvar f;

  generate
    for (e = 0; e < AS_ENTRIES; e = e + 1) begin : g_entry
      assign stamps[16*e+15:16*e] = stamp[e];
      assign insert_older[e] = older(insert_stamp, stamp[e]);
    end
  endgenerate

  // triangle of pair bits, pair_older set when the lower index is the older entry
  // an entry already stored wins a tie against the one being inserted
  always @(posedge clk) begin : pair_update
    integer i;
    integer j;
    for (i = 0; i < AS_ENTRIES; i = i + 1) begin
      for (j = i + 1; j < AS_ENTRIES; j = j + 1) begin
        if (insert & insert_select[i]) begin
          pair_older[pair(i, j)] <= insert_older[j];
        end else if (insert & insert_select[j]) begin
          pair_older[pair(i, j)] <= ~insert_older[i];
        end
      end
    end
  end

  // valid entries
  always @(posedge clk) begin
    if (rst) begin
      valid <= {AS_ENTRIES{1'b0}};
    end else begin
      valid <= (valid | ({AS_ENTRIES{insert}} & insert_select)) & ~remove;
    end
  end

  // oldest of the valid entries not excluded
  wire [AS_ENTRIES-1:0] candidate = valid & ~exclude;

  generate
    for (e = 0; e < AS_ENTRIES; e = e + 1) begin : g_row
      for (f = 0; f < AS_ENTRIES; f = f + 1) begin : g_column
        if (f == e) begin : g_self
          assign row_older[e][f] = 1'b1;
        end else if (f > e) begin : g_upper
          assign row_older[e][f] = ~candidate[f] | pair_older[pair(e, f)];
        end else begin : g_lower
          assign row_older[e][f] = ~candidate[f] | ~pair_older[pair(f, e)];
        end
      end
      assign oldest[e] = candidate[e] & (&row_older[e]);
    end
  endgenerate

endmodule
