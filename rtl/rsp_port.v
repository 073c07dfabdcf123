module rsp_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         cw_valid,
  input  wire [319:0] cw_beat,
  input  wire         ccw_valid,
  input  wire [319:0] ccw_beat,
  output wire         cw_pop,
  output wire         ccw_pop,
  output wire         slc_rsp_valid,
  output wire [287:0] slc_rsp_data,
  output wire [31:0]  slc_rsp_side,
  input  wire         slc_rsp_ready,
  output wire         beat_sent
);

  reg          out_valid;
  reg  [319:0] out_beat;
  reg          skid_valid;
  reg  [319:0] skid_beat;
  wire         out_clk;
  wire         skid_clk;

  // head order
  // ccw goes first only when its stamp is older, or the stamps are equal and its beat index is lower
  wire [15:0] cw_stamp = cw_beat[303:288];
  wire [15:0] ccw_stamp = ccw_beat[303:288];
  wire [1:0]  cw_index = cw_beat[317:316];
  wire [1:0]  ccw_index = ccw_beat[317:316];
  wire [15:0] stamp_gap = cw_stamp - ccw_stamp;
  wire        stamp_equal = (cw_stamp == ccw_stamp);
  wire        ccw_older = ~stamp_equal & (stamp_gap < 16'd32768);
  wire        ccw_first = ccw_older | (stamp_equal & (ccw_index < cw_index));
  wire        pick_cw = cw_valid & ~(ccw_valid & ccw_first);
  wire        pick_ccw = ccw_valid & ~pick_cw;

  // pops
  wire         take = ~skid_valid;
  wire         arrive = take & (cw_valid | ccw_valid);
  wire [319:0] picked_beat = pick_cw ? cw_beat : ccw_beat;

  assign cw_pop = take & pick_cw;
  assign ccw_pop = take & pick_ccw;

  // output and skid registers
  wire out_free = ~out_valid | slc_rsp_ready;
  wire out_load = out_free & (skid_valid | arrive);
  wire skid_load = ~out_free & arrive;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | arrive;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | arrive;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : picked_beat;
  end

  always @(posedge skid_clk) begin
    skid_beat <= picked_beat;
  end

  assign slc_rsp_valid = out_valid;
  assign slc_rsp_data = out_beat[287:0];
  assign slc_rsp_side = out_beat[319:288];
  assign beat_sent = out_valid & slc_rsp_ready;

endmodule
