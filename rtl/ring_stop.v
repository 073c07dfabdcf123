module ring_stop (
  input  wire         clk,
  input  wire         rst,
  input  wire [5:0]   tile_id,
  input  wire         in_valid,
  input  wire [351:0] in_flit,
  output reg          out_valid,
  output reg  [351:0] out_flit,
  output wire         arrival_request,
  output wire         arrival_deflected,
  output wire [15:0]  arrival_stamp,
  output wire [127:0] arrival_word,
  input  wire         arrival_sunk,
  output wire         rsp_push,
  output wire [319:0] rsp_beat,
  input  wire         rsp_full,
  input  wire         hold_valid,
  input  wire [351:0] hold_flit,
  output wire         hold_take,
  output wire         evt_drop,
  output wire         evt_deflect
);

  reg         pass_valid;
  reg         request_valid;
  reg         response_valid;
  reg         reserved_valid;
  reg         for_tile;
  reg [351:0] in_flit_q;
  reg         middle_valid;
  reg [351:0] middle_flit;

  // input register, with the header decoded on the way in
  wire for_tile_next = (in_flit[5:0] == tile_id);

  always @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
      request_valid <= 1'b0;
      response_valid <= 1'b0;
      reserved_valid <= 1'b0;
    end else begin
      pass_valid <= in_valid & ~for_tile_next;
      request_valid <= in_valid & for_tile_next & (in_flit[13:12] == 2'd0);
      response_valid <= in_valid & for_tile_next & (in_flit[13:12] == 2'd1);
      reserved_valid <= in_valid & for_tile_next & in_flit[13];
    end
  end

  always @(posedge clk) begin
    for_tile <= for_tile_next;
    in_flit_q <= in_flit;
  end

  // sink or pass
  assign arrival_request = request_valid;
  assign arrival_deflected = in_flit_q[14];
  assign arrival_stamp = in_flit_q[31:16];
  assign arrival_word = in_flit_q[127:0];

  assign rsp_push = response_valid & ~rsp_full;
  assign rsp_beat = {in_flit_q[47:16], in_flit_q[351:64]};

  wire deflect = (response_valid & rsp_full) | (request_valid & ~arrival_sunk);

  // a flit for this tile that goes on is always marked deflected, so the data path needs no decision
  always @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= pass_valid | deflect;
    end
  end

  always @(posedge clk) begin
    middle_flit <= {in_flit_q[351:15], in_flit_q[14] | for_tile, in_flit_q[13:0]};
  end

  // output register, injection into a free slot
  assign hold_take = hold_valid & ~middle_valid;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= middle_valid | hold_valid;
    end
  end

  always @(posedge clk) begin
    out_flit <= middle_valid ? middle_flit : hold_flit;
  end

  // events
  assign evt_drop = reserved_valid;
  assign evt_deflect = deflect;

endmodule
