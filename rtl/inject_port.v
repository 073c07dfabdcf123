module inject_port (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [5:0]   tile_id,
  input  wire         slc_inj_valid,
  input  wire [351:0] slc_inj_flit,
  output wire         slc_inj_ready,
  output wire         slc_inj_rsp_ready,
  output reg          cw_hold_valid,
  output wire [351:0] cw_hold_send,
  input  wire         cw_hold_take,
  output reg          cw_hold_starved,
  output reg          cw_rsp_hold_valid,
  output reg  [351:0] cw_rsp_hold_flit,
  input  wire         cw_rsp_hold_take,
  output reg          cw_rsp_hold_starved,
  input  wire         cw_park_push,
  input  wire [127:0] cw_park_word,
  output reg          cw_park_valid,
  output reg  [127:0] cw_park_data,
  input  wire         cw_park_pop,
  output reg          ccw_hold_valid,
  output wire [351:0] ccw_hold_send,
  input  wire         ccw_hold_take,
  output reg          ccw_hold_starved,
  output reg          ccw_rsp_hold_valid,
  output reg  [351:0] ccw_rsp_hold_flit,
  input  wire         ccw_rsp_hold_take,
  output reg          ccw_rsp_hold_starved,
  input  wire         ccw_park_push,
  input  wire [127:0] ccw_park_word,
  output reg          ccw_park_valid,
  output reg  [127:0] ccw_park_data,
  input  wire         ccw_park_pop,
  input  wire         cw_exchange,
  input  wire         ccw_exchange,
  input  wire         exchange_from_ccw
);

  reg [351:0] cw_hold_flit;
  reg [351:0] ccw_hold_flit;
  reg         cw_exchange_q;
  reg         ccw_exchange_q;
  reg         exchange_ccw_q;
  reg         skid_valid;
  reg         skid_cw;
  reg [351:0] skid_flit;
  reg         rsp_skid_valid;
  reg         rsp_skid_cw;
  reg [351:0] rsp_skid_flit;
  reg [4:0]   cw_wait;
  reg [4:0]   ccw_wait;
  reg [4:0]   cw_rsp_wait;
  reg [4:0]   ccw_rsp_wait;
  wire        skid_clk;
  wire        rsp_skid_clk;
  wire        cw_hold_clk;
  wire        ccw_hold_clk;
  wire        cw_rsp_hold_clk;
  wire        ccw_rsp_hold_clk;
  wire        cw_park_clk;
  wire        ccw_park_clk;

  // class and direction by shortest path
  wire       response = (slc_inj_flit[13:12] == 2'd1);
  wire [5:0] distance = slc_inj_flit[5:0] - tile_id;
  wire       arrive_cw = ~distance[5] | (distance[4:0] == 5'd0);

  // request acceptance
  // the skid register takes a flit whose holding register is busy, and ready drops while it is full
  wire accept = slc_inj_valid & ~response & slc_inj_ready;
  wire cw_free = ~cw_hold_valid | cw_hold_take;
  wire ccw_free = ~ccw_hold_valid | ccw_hold_take;
  wire skid_to_cw = skid_valid & skid_cw & cw_free;
  wire skid_to_ccw = skid_valid & ~skid_cw & ccw_free;
  wire arrive_to_cw = accept & arrive_cw & cw_free;
  wire arrive_to_ccw = accept & ~arrive_cw & ccw_free;
  wire cw_load = skid_to_cw | arrive_to_cw;
  wire ccw_load = skid_to_ccw | arrive_to_ccw;
  wire skid_load = accept & ~arrive_to_cw & ~arrive_to_ccw;
  wire [351:0] load_flit = skid_valid ? skid_flit : slc_inj_flit;

  assign slc_inj_ready = ~skid_valid & ~rst;

  // response acceptance
  wire rsp_accept = slc_inj_valid & response & slc_inj_rsp_ready;
  wire cw_rsp_free = ~cw_rsp_hold_valid | cw_rsp_hold_take;
  wire ccw_rsp_free = ~ccw_rsp_hold_valid | ccw_rsp_hold_take;
  wire rsp_skid_to_cw = rsp_skid_valid & rsp_skid_cw & cw_rsp_free;
  wire rsp_skid_to_ccw = rsp_skid_valid & ~rsp_skid_cw & ccw_rsp_free;
  wire rsp_arrive_to_cw = rsp_accept & arrive_cw & cw_rsp_free;
  wire rsp_arrive_to_ccw = rsp_accept & ~arrive_cw & ccw_rsp_free;
  wire cw_rsp_load = rsp_skid_to_cw | rsp_arrive_to_cw;
  wire ccw_rsp_load = rsp_skid_to_ccw | rsp_arrive_to_ccw;
  wire rsp_skid_load = rsp_accept & ~rsp_arrive_to_cw & ~rsp_arrive_to_ccw;
  wire [351:0] rsp_load_flit = rsp_skid_valid ? rsp_skid_flit : slc_inj_flit;

  assign slc_inj_rsp_ready = ~rsp_skid_valid & ~rst;

  // skid registers
  always @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~skid_to_cw & ~skid_to_ccw;
    end else begin
      skid_valid <= skid_load;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rsp_skid_valid <= 1'b0;
    end else if (rsp_skid_valid) begin
      rsp_skid_valid <= ~rsp_skid_to_cw & ~rsp_skid_to_ccw;
    end else begin
      rsp_skid_valid <= rsp_skid_load;
    end
  end

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  clock_gate u_rsp_skid_gate (
    .clk     (clk),
    .en      (rsp_skid_load),
    .scan_en (scan_en),
    .gclk    (rsp_skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_cw <= arrive_cw;
    skid_flit <= slc_inj_flit;
  end

  always @(posedge rsp_skid_clk) begin
    rsp_skid_cw <= arrive_cw;
    rsp_skid_flit <= slc_inj_flit;
  end

  // holding registers
  always @(posedge clk) begin
    if (rst) begin
      cw_hold_valid <= 1'b0;
      ccw_hold_valid <= 1'b0;
      cw_rsp_hold_valid <= 1'b0;
      ccw_rsp_hold_valid <= 1'b0;
    end else begin
      cw_hold_valid <= (cw_hold_valid & ~cw_hold_take) | cw_load;
      ccw_hold_valid <= (ccw_hold_valid & ~ccw_hold_take) | ccw_load;
      cw_rsp_hold_valid <= (cw_rsp_hold_valid & ~cw_rsp_hold_take) | cw_rsp_load;
      ccw_rsp_hold_valid <= (ccw_rsp_hold_valid & ~ccw_rsp_hold_take) | ccw_rsp_load;
    end
  end

  clock_gate u_cw_hold_gate (
    .clk     (clk),
    .en      (cw_load),
    .scan_en (scan_en),
    .gclk    (cw_hold_clk)
  );

  clock_gate u_ccw_hold_gate (
    .clk     (clk),
    .en      (ccw_load),
    .scan_en (scan_en),
    .gclk    (ccw_hold_clk)
  );

  clock_gate u_cw_rsp_hold_gate (
    .clk     (clk),
    .en      (cw_rsp_load),
    .scan_en (scan_en),
    .gclk    (cw_rsp_hold_clk)
  );

  clock_gate u_ccw_rsp_hold_gate (
    .clk     (clk),
    .en      (ccw_rsp_load),
    .scan_en (scan_en),
    .gclk    (ccw_rsp_hold_clk)
  );

  always @(posedge cw_hold_clk) begin
    cw_hold_flit <= load_flit;
  end

  always @(posedge ccw_hold_clk) begin
    ccw_hold_flit <= load_flit;
  end

  always @(posedge cw_rsp_hold_clk) begin
    cw_rsp_hold_flit <= rsp_load_flit;
  end

  always @(posedge ccw_rsp_hold_clk) begin
    ccw_rsp_hold_flit <= rsp_load_flit;
  end

  // wait counters
  // starved rises after a flit has waited 32 cycles in its holding register and stays until it leaves
  always @(posedge clk) begin
    if (rst | cw_load | ~cw_hold_valid | cw_hold_take) begin
      cw_wait <= 5'd0;
      cw_hold_starved <= 1'b0;
    end else if (~cw_hold_starved) begin
      cw_wait <= cw_wait + 5'd1;
      cw_hold_starved <= (cw_wait == 5'd31);
    end
  end

  always @(posedge clk) begin
    if (rst | ccw_load | ~ccw_hold_valid | ccw_hold_take) begin
      ccw_wait <= 5'd0;
      ccw_hold_starved <= 1'b0;
    end else if (~ccw_hold_starved) begin
      ccw_wait <= ccw_wait + 5'd1;
      ccw_hold_starved <= (ccw_wait == 5'd31);
    end
  end

  always @(posedge clk) begin
    if (rst | cw_rsp_load | ~cw_rsp_hold_valid | cw_rsp_hold_take) begin
      cw_rsp_wait <= 5'd0;
      cw_rsp_hold_starved <= 1'b0;
    end else if (~cw_rsp_hold_starved) begin
      cw_rsp_wait <= cw_rsp_wait + 5'd1;
      cw_rsp_hold_starved <= (cw_rsp_wait == 5'd31);
    end
  end

  always @(posedge clk) begin
    if (rst | ccw_rsp_load | ~ccw_rsp_hold_valid | ccw_rsp_hold_take) begin
      ccw_rsp_wait <= 5'd0;
      ccw_rsp_hold_starved <= 1'b0;
    end else if (~ccw_rsp_hold_starved) begin
      ccw_rsp_wait <= ccw_rsp_wait + 5'd1;
      ccw_rsp_hold_starved <= (ccw_rsp_wait == 5'd31);
    end
  end

  // park registers
  always @(posedge clk) begin
    if (rst) begin
      cw_park_valid <= 1'b0;
      ccw_park_valid <= 1'b0;
    end else begin
      cw_park_valid <= (cw_park_valid & ~cw_park_pop) | cw_park_push;
      ccw_park_valid <= (ccw_park_valid & ~ccw_park_pop) | ccw_park_push;
    end
  end

  clock_gate u_cw_park_gate (
    .clk     (clk),
    .en      (cw_park_push),
    .scan_en (scan_en),
    .gclk    (cw_park_clk)
  );

  clock_gate u_ccw_park_gate (
    .clk     (clk),
    .en      (ccw_park_push),
    .scan_en (scan_en),
    .gclk    (ccw_park_clk)
  );

  always @(posedge cw_park_clk) begin
    cw_park_data <= cw_park_word;
  end

  always @(posedge ccw_park_clk) begin
    ccw_park_data <= ccw_park_word;
  end

  // exchange
  // a parked request that leaves in the recorded request's slot goes to its stop on the holding register's wires
  // in the cycle after the exchange, when the stop sends no held flit. the park register loads only when a
  // request parks, so it still holds the word in that cycle.
  always @(posedge clk) begin
    if (rst) begin
      cw_exchange_q <= 1'b0;
      ccw_exchange_q <= 1'b0;
    end else begin
      cw_exchange_q <= cw_exchange;
      ccw_exchange_q <= ccw_exchange;
    end
  end

  always @(posedge clk) begin
    exchange_ccw_q <= exchange_from_ccw;
  end

  wire [127:0] exchange_word = exchange_ccw_q ? ccw_park_data : cw_park_data;
  wire [127:0] exchange_request = {exchange_word[127:15], 1'b1, exchange_word[13:0]};

  assign cw_hold_send = cw_exchange_q ? {cw_hold_flit[351:128], exchange_request} : cw_hold_flit;
  assign ccw_hold_send = ccw_exchange_q ? {ccw_hold_flit[351:128], exchange_request} : ccw_hold_flit;

endmodule
