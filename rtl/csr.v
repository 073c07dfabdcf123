module csr (
  input  wire        aclk,
  input  wire        arst,
  input  wire        clk,
  input  wire        rst,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire [5:0]  cfg_trk_slots,
  output wire [3:0]  cfg_reserve,
  input  wire [5:0]  sts_used,
  input  wire [5:0]  sts_free,
  input  wire [5:0]  sts_as_valid,
  input  wire        sts_as_held,
  input  wire        sts_park_cw,
  input  wire        sts_park_ccw,
  input  wire [7:0]  sts_retry_cw,
  input  wire [7:0]  sts_retry_ccw,
  input  wire [6:0]  sts_rsp_cw,
  input  wire [6:0]  sts_rsp_ccw,
  input  wire        evt_drop_cw,
  input  wire        evt_drop_ccw,
  input  wire        evt_deflect_cw,
  input  wire        evt_deflect_ccw,
  input  wire        evt_park_cw,
  input  wire        evt_park_ccw,
  input  wire [2:0]  evt_grants,
  input  wire        evt_rsp_beat,
  input  wire        evt_release_error,
  input  wire [5:0]  tile_id
);

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_ADMIT = 12'h004;
  localparam [11:0] ADDR_STATUS = 12'h008;
  localparam [11:0] ADDR_ERROR = 12'h00C;
  localparam [11:0] ADDR_RETRY_LEVEL = 12'h010;
  localparam [11:0] ADDR_RSP_LEVEL = 12'h014;
  localparam [11:0] ADDR_DROP_CW = 12'h020;
  localparam [11:0] ADDR_DROP_CCW = 12'h024;
  localparam [11:0] ADDR_DEFLECT_CW = 12'h028;
  localparam [11:0] ADDR_DEFLECT_CCW = 12'h02C;
  localparam [11:0] ADDR_PARK_CW = 12'h030;
  localparam [11:0] ADDR_PARK_CCW = 12'h034;
  localparam [11:0] ADDR_GRANTS = 12'h038;
  localparam [11:0] ADDR_RSP_BEATS = 12'h03C;

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  reg        address_ready;
  reg        data_ready;
  reg        address_held;
  reg        data_held;
  reg        held_mapped;
  reg        held_admit;
  reg        held_error;
  reg  [9:0] held_data;
  reg  [1:0] held_strobe;
  reg        bvalid;
  reg  [1:0] bresp;
  reg        read_ready;
  reg        rvalid;
  reg  [1:0] rresp;
  reg [31:0] rdata;
  reg  [5:0] trk_slots;
  reg  [3:0] reserve;
  reg        error_clear;
  reg        error_clear_seen;
  reg        release_error;
  reg        drop_cw_event;
  reg        drop_ccw_event;
  reg        deflect_cw_event;
  reg        deflect_ccw_event;
  reg        park_cw_event;
  reg        park_ccw_event;
  reg  [2:0] grant_events;
  reg        rsp_beat_event;
  reg        release_error_event;
  reg [31:0] drop_cw_count;
  reg [31:0] drop_ccw_count;
  reg [31:0] deflect_cw_count;
  reg [31:0] deflect_ccw_count;
  reg [31:0] park_cw_count;
  reg [31:0] park_ccw_count;
  reg [31:0] grant_count;
  reg [31:0] rsp_beat_count;
  reg [31:0] read_word;
  reg        read_mapped;
  reg        address_mapped;

  // ready outputs
  // each ready is held low while the aclk reset is asserted to avoid taking a transfer at the edge that
  // resets the slave
  assign s_axi_awready = address_ready & ~arst;
  assign s_axi_wready = data_ready & ~arst;
  assign s_axi_arready = read_ready & ~arst;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = bresp;
  assign s_axi_rvalid = rvalid;
  assign s_axi_rdata = rdata;
  assign s_axi_rresp = rresp;

  // write address decode
  wire [11:0] write_address = {s_axi_awaddr[11:2], 2'b00};

  always @(*) begin
    case (write_address)
      ADDR_ID,
      ADDR_ADMIT,
      ADDR_STATUS,
      ADDR_ERROR,
      ADDR_RETRY_LEVEL,
      ADDR_RSP_LEVEL,
      ADDR_DROP_CW,
      ADDR_DROP_CCW,
      ADDR_DEFLECT_CW,
      ADDR_DEFLECT_CCW,
      ADDR_PARK_CW,
      ADDR_PARK_CCW,
      ADDR_GRANTS,
      ADDR_RSP_BEATS: address_mapped = 1'b1;
      default: address_mapped = 1'b0;
    endcase
  end

  // write channels
  // address and data are taken independently, and the write happens at the edge that takes the later one
  wire       address_taken = s_axi_awvalid & s_axi_awready;
  wire       data_taken = s_axi_wvalid & s_axi_wready;
  wire       write_now = (address_taken | address_held) & (data_taken | data_held);
  wire       write_mapped = address_held ? held_mapped : address_mapped;
  wire       write_admit = address_held ? held_admit : (write_address == ADDR_ADMIT);
  wire       write_error = address_held ? held_error : (write_address == ADDR_ERROR);
  wire [9:0] write_data = data_held ? held_data : {s_axi_wdata[11:8], s_axi_wdata[5:0]};
  wire [1:0] write_strobe = data_held ? held_strobe : s_axi_wstrb[1:0];

  always @(posedge aclk) begin
    if (arst) begin
      address_ready <= 1'b1;
      data_ready <= 1'b1;
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else if (write_now) begin
      address_ready <= 1'b0;
      data_ready <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b1;
      bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (bvalid) begin
      if (s_axi_bready) begin
        address_ready <= 1'b1;
        data_ready <= 1'b1;
        bvalid <= 1'b0;
      end
    end else begin
      if (address_taken) begin
        address_ready <= 1'b0;
        address_held <= 1'b1;
      end
      if (data_taken) begin
        data_ready <= 1'b0;
        data_held <= 1'b1;
      end
    end
  end

  always @(posedge aclk) begin
    if (address_taken) begin
      held_mapped <= address_mapped;
      held_admit <= (write_address == ADDR_ADMIT);
      held_error <= (write_address == ADDR_ERROR);
    end
    if (data_taken) begin
      held_data <= {s_axi_wdata[11:8], s_axi_wdata[5:0]};
      held_strobe <= s_axi_wstrb[1:0];
    end
  end

  // ADMIT
  always @(posedge aclk) begin
    if (arst) begin
      trk_slots <= 6'd16;
      reserve <= 4'd2;
    end else if (write_now & write_admit) begin
      if (write_strobe[0]) begin
        trk_slots <= write_data[5:0];
      end
      if (write_strobe[1]) begin
        reserve <= write_data[9:6];
      end
    end
  end

  assign cfg_trk_slots = trk_slots;
  assign cfg_reserve = reserve;

  // ERROR clear request
  always @(posedge aclk) begin
    if (arst) begin
      error_clear <= 1'b0;
    end else begin
      error_clear <= write_now & write_error & write_strobe[0] & write_data[0];
    end
  end

  // read channel
  wire [11:0] read_address = {s_axi_araddr[11:2], 2'b00};
  wire        read_accept = s_axi_arvalid & s_axi_arready;

  always @(*) begin
    read_mapped = 1'b1;
    case (read_address)
      ADDR_ID: read_word = {16'h4B4E, 8'h01, 2'b00, tile_id};
      ADDR_ADMIT: read_word = {20'd0, reserve, 2'b00, trk_slots};
      ADDR_STATUS: read_word = {5'd0, sts_park_ccw, sts_park_cw, sts_as_held, 2'b00, sts_as_valid, 2'b00, sts_free, 2'b00, sts_used};
      ADDR_ERROR: read_word = {31'd0, release_error};
      ADDR_RETRY_LEVEL: read_word = {8'd0, sts_retry_ccw, 8'd0, sts_retry_cw};
      ADDR_RSP_LEVEL: read_word = {9'd0, sts_rsp_ccw, 9'd0, sts_rsp_cw};
      ADDR_DROP_CW: read_word = drop_cw_count;
      ADDR_DROP_CCW: read_word = drop_ccw_count;
      ADDR_DEFLECT_CW: read_word = deflect_cw_count;
      ADDR_DEFLECT_CCW: read_word = deflect_ccw_count;
      ADDR_PARK_CW: read_word = park_cw_count;
      ADDR_PARK_CCW: read_word = park_ccw_count;
      ADDR_GRANTS: read_word = grant_count;
      ADDR_RSP_BEATS: read_word = rsp_beat_count;
      default: begin
        read_word = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always @(posedge aclk) begin
    if (arst) begin
      read_ready <= 1'b1;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
    end else if (read_accept) begin
      read_ready <= 1'b0;
      rvalid <= 1'b1;
      rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (rvalid & s_axi_rready) begin
      read_ready <= 1'b1;
      rvalid <= 1'b0;
    end
  end

  always @(posedge aclk) begin
    if (read_accept) begin
      rdata <= read_word;
    end
  end

  // event registers
  // events are registered where they enter, and the counters lag the core by one clk cycle
  always @(posedge clk) begin
    if (rst) begin
      drop_cw_event <= 1'b0;
      drop_ccw_event <= 1'b0;
      deflect_cw_event <= 1'b0;
      deflect_ccw_event <= 1'b0;
      park_cw_event <= 1'b0;
      park_ccw_event <= 1'b0;
      grant_events <= 3'd0;
      rsp_beat_event <= 1'b0;
      release_error_event <= 1'b0;
    end else begin
      drop_cw_event <= evt_drop_cw;
      drop_ccw_event <= evt_drop_ccw;
      deflect_cw_event <= evt_deflect_cw;
      deflect_ccw_event <= evt_deflect_ccw;
      park_cw_event <= evt_park_cw;
      park_ccw_event <= evt_park_ccw;
      grant_events <= evt_grants;
      rsp_beat_event <= evt_rsp_beat;
      release_error_event <= evt_release_error;
    end
  end

  // event counters
  always @(posedge clk) begin
    if (rst) begin
      drop_cw_count <= 32'd0;
      drop_ccw_count <= 32'd0;
      deflect_cw_count <= 32'd0;
      deflect_ccw_count <= 32'd0;
      park_cw_count <= 32'd0;
      park_ccw_count <= 32'd0;
      grant_count <= 32'd0;
      rsp_beat_count <= 32'd0;
    end else begin
      drop_cw_count <= drop_cw_count + {31'd0, drop_cw_event};
      drop_ccw_count <= drop_ccw_count + {31'd0, drop_ccw_event};
      deflect_cw_count <= deflect_cw_count + {31'd0, deflect_cw_event};
      deflect_ccw_count <= deflect_ccw_count + {31'd0, deflect_ccw_event};
      park_cw_count <= park_cw_count + {31'd0, park_cw_event};
      park_ccw_count <= park_ccw_count + {31'd0, park_ccw_event};
      grant_count <= grant_count + {29'd0, grant_events};
      rsp_beat_count <= rsp_beat_count + {31'd0, rsp_beat_event};
    end
  end

  // ERROR
  // the clear request lasts two clk cycles and acts in the first one only, and an error in that cycle wins
  // over the clear
  wire error_clear_now = error_clear & ~error_clear_seen;

  always @(posedge clk) begin
    if (rst) begin
      error_clear_seen <= 1'b0;
      release_error <= 1'b0;
    end else begin
      error_clear_seen <= error_clear;
      release_error <= release_error_event | (release_error & ~error_clear_now);
    end
  end

endmodule
