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
  output wire         arrival_reserved,
  output wire [15:0]  arrival_stamp,
  output wire [127:0] arrival_word,
  input  wire         arrival_sunk,
  input  wire         exchange,
  output wire         rsp_offer,
  output wire         rsp_push,
  output wire [319:0] rsp_beat,
  input  wire         rsp_full,
  input  wire         hold_valid,
  input  wire [351:0] hold_flit,
  output wire         hold_take,
  input  wire         hold_starved,
  input  wire         rsp_hold_valid,
  input  wire [351:0] rsp_hold_flit,
  output wire         rsp_hold_take,
  input  wire         rsp_hold_starved,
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
  reg         middle_for_tile;
  reg         middle_exchange;
  reg [351:0] middle_flit;
  reg         reserve_pending;
  reg [7:0]   reserve_count;
  reg         reserve_for_response;
  reg         response_turn;
  reg         mark_pending;
  reg         reset_circuit;
  reg [7:0]   reset_count;
  reg         mark_circuit;
  reg [7:0]   mark_count;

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
  // bits 15 and 47 belong to the slot, so every sunk copy carries them as 0
  wire [63:0] sink_header = {in_flit_q[63:48], 1'b0, in_flit_q[46:16], 1'b0, in_flit_q[14:0]};

  assign arrival_request = request_valid;
  assign arrival_deflected = in_flit_q[14];
  assign arrival_reserved = in_flit_q[15];
  assign arrival_stamp = in_flit_q[31:16];
  assign arrival_word = {in_flit_q[127:64], sink_header};

  assign rsp_offer = response_valid;
  assign rsp_push = response_valid & ~rsp_full;
  assign rsp_beat = {sink_header[47:16], in_flit_q[351:64]};

  wire deflect = (response_valid & rsp_full) | (request_valid & ~arrival_sunk);

  // a flit for this tile that goes on is always marked deflected, so the data path needs no decision
  always @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= pass_valid | deflect | exchange;
    end
  end

  // a parked request that leaves in the slot of the sunk request comes from the injection port on the holding
  // register's wires in cycle 2, when no held flit can take the slot
  always @(posedge clk) begin
    middle_exchange <= exchange;
  end

  always @(posedge clk) begin
    middle_for_tile <= for_tile;
    middle_flit <= {in_flit_q[351:15], in_flit_q[14] | for_tile, in_flit_q[13:0]};
  end

  // slot state
  wire slot_reserved = middle_flit[15];
  wire slot_marked = middle_flit[47];
  wire reserve_due = reserve_pending & (reserve_count == 8'd191);

  // injection into a free slot
  // an empty slot with bit 15 set belongs to another stop, unless this stop's own reservation is due
  wire slot_free = ~middle_valid & (~slot_reserved | reserve_due);
  wire reserve_end = reserve_due & ~middle_valid;

  // response beats go first, but a request that has waited 32 cycles takes the next unmarked slot, so that a
  // steady stream of the slice's response beats cannot hold its requests back for good. a returning
  // reservation goes to the holding register that it was made for, so that neither class can take every
  // reservation that the other one asked for.
  wire owner_response = reserve_end & reserve_for_response & rsp_hold_valid;
  wire owner_request = reserve_end & ~reserve_for_response & hold_valid & ~slot_marked;
  wire request_first = (hold_valid & hold_starved & ~slot_marked & ~owner_response) | owner_request;
  assign hold_take = hold_valid & slot_free & ~slot_marked & (~rsp_hold_valid | request_first);
  assign rsp_hold_take = rsp_hold_valid & slot_free & ~request_first;
  wire slot_empty = ~middle_valid & ~rsp_hold_take & ~hold_take;
  wire hold_to_slot = middle_valid ? middle_exchange : hold_take;
  wire [351:0] slot_flit = hold_to_slot ? hold_flit : middle_valid ? middle_flit : rsp_hold_flit;

  // reservation and mark
  wire reserve_set = ~reserve_pending & (hold_starved | rsp_hold_starved) & middle_valid & ~middle_for_tile & ~slot_reserved & (rsp_hold_starved | ~slot_marked);
  wire both_ask = hold_starved & rsp_hold_starved & ~slot_marked;
  wire out_reserved = (slot_reserved & ~reserve_end & ~reset_circuit) | reserve_set | (reserve_due & middle_valid);
  wire mark_set = mark_pending & slot_empty & ~out_reserved;

  // the reserved slot is back in the middle register 191 cycles after it entered the output register
  always @(posedge clk) begin
    if (rst) begin
      reserve_pending <= 1'b0;
      reserve_count <= 8'd0;
    end else if (reserve_set | (reserve_due & middle_valid)) begin
      reserve_pending <= 1'b1;
      reserve_count <= 8'd0;
    end else if (reserve_end) begin
      reserve_pending <= 1'b0;
    end else if (reserve_pending) begin
      reserve_count <= reserve_count + 8'd1;
    end
  end

  // owner of the reservation, taken in turn when both holding registers ask
  always @(posedge clk) begin
    if (rst) begin
      reserve_for_response <= 1'b0;
      response_turn <= 1'b0;
    end else if (reserve_set) begin
      reserve_for_response <= rsp_hold_starved & (~both_ask | response_turn);
      response_turn <= response_turn ^ both_ask;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      mark_pending <= (tile_id == 6'd0);
    end else if (mark_set) begin
      mark_pending <= 1'b0;
    end
  end

  // first circuit after reset
  // a reservation that this stop made before its reset comes back with bit 15 and no owner, so the stop clears
  // bit 15 on every slot for one circuit. an owner whose slot lost bit 15 and came back filled sets it again.
  always @(posedge clk) begin
    if (rst) begin
      reset_circuit <= 1'b1;
      reset_count <= 8'd0;
    end else if (reset_circuit) begin
      reset_circuit <= (reset_count != 8'd191);
      reset_count <= reset_count + 8'd1;
    end
  end

  // circuit after the mark
  // a mark made before a reset of tile 0 alone still circulates, so tile 0 clears every other mark until its
  // own slot is back
  always @(posedge clk) begin
    if (rst) begin
      mark_circuit <= 1'b0;
      mark_count <= 8'd0;
    end else if (mark_set) begin
      mark_circuit <= 1'b1;
      mark_count <= 8'd0;
    end else if (mark_circuit) begin
      mark_circuit <= (mark_count != 8'd190);
      mark_count <= mark_count + 8'd1;
    end
  end

  // output register
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ~slot_empty;
    end
  end

  // bit 15 is cleared in reset, so that no stale reservation is sent. a mark passes a stop in reset, since the
  // ring keeps one marked slot only while every stop passes it on.
  always @(posedge clk) begin
    out_flit <= slot_flit;
    out_flit[15] <= out_reserved & ~rst;
    out_flit[47] <= (slot_marked & ~mark_circuit) | (mark_set & ~rst);
  end

  // events
  assign evt_drop = reserved_valid;
  assign evt_deflect = deflect | exchange;

endmodule
