`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int TILE = 5;

  reg clk = 1'b0;
  reg aclk = 1'b0;
  reg rst_n = 1'b0;
  reg aresetn = 1'b0;

  reg         ring_cw_in_valid = 1'b0;
  reg [351:0] ring_cw_in_flit = '0;
  reg         ring_ccw_in_valid = 1'b0;
  reg [351:0] ring_ccw_in_flit = '0;
  reg         s_axi_awvalid = 1'b0;
  reg [11:0]  s_axi_awaddr = '0;
  reg         s_axi_wvalid = 1'b0;
  reg [31:0]  s_axi_wdata = '0;
  reg [3:0]   s_axi_wstrb = '0;
  reg         s_axi_arvalid = 1'b0;
  reg [11:0]  s_axi_araddr = '0;

  wire        ring_cw_out_valid;
  wire        ring_ccw_out_valid;
  wire        slc_req_valid;
  wire        slc_rsp_valid;
  wire        slc_inj_ready;
  wire        slc_inj_rsp_ready;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;

  kratie_ni dut (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .aresetn            (aresetn),
    .tile_id            (6'(TILE)),
    .ring_cw_in_valid   (ring_cw_in_valid),
    .ring_cw_in_flit    (ring_cw_in_flit),
    .ring_cw_out_valid  (ring_cw_out_valid),
    .ring_cw_out_flit   (),
    .ring_ccw_in_valid  (ring_ccw_in_valid),
    .ring_ccw_in_flit   (ring_ccw_in_flit),
    .ring_ccw_out_valid (ring_ccw_out_valid),
    .ring_ccw_out_flit  (),
    .slc_req_valid      (slc_req_valid),
    .slc_req_data       (),
    .slc_req_ready      (1'b1),
    .slc_rsp_valid      (slc_rsp_valid),
    .slc_rsp_data       (),
    .slc_rsp_side       (),
    .slc_rsp_ready      (1'b1),
    .slc_inj_valid      (1'b0),
    .slc_inj_flit       (352'b0),
    .slc_inj_ready      (slc_inj_ready),
    .slc_inj_rsp_ready  (slc_inj_rsp_ready),
    .slc_trk_release    (1'b0),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (1'b1),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (1'b1),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .scan_en            (1'b0),
    .scan_in            (12'b0),
    .scan_out           ()
  );

  // aclk is clk divided by two, with rising edges aligned
  always begin
    #0.5 clk = 1'b1;
    aclk = ~aclk;
    #0.5 clk = 1'b0;
  end

  int failures = 0;
  int cycle = -1;

  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s is unknown after clk edge %0d", name, cycle);
      end
    end
  endtask

  // clk edges counted from the rise of the reset inputs
  always @(posedge clk) begin
    if (cycle >= 0) begin
      cycle++;
    end
  end

  // control outputs, every clk cycle from the end of reset
  always @(negedge clk) begin
    if (cycle >= 0) begin
      expect_known("ring_cw_out_valid", ring_cw_out_valid);
      expect_known("ring_ccw_out_valid", ring_ccw_out_valid);
      expect_known("slc_req_valid", slc_req_valid);
      expect_known("slc_rsp_valid", slc_rsp_valid);
      expect_known("slc_inj_ready", slc_inj_ready);
      expect_known("slc_inj_rsp_ready", slc_inj_rsp_ready);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_rresp", s_axi_rresp);
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rdata", s_axi_rdata);
      end
    end
  end

  function automatic logic [351:0] request(logic [15:0] stamp, logic [11:0] id);
    request = '0;
    request[5:0] = 6'(TILE);
    request[11:6] = 6'd9;
    request[31:16] = stamp;
    request[43:32] = id;
  endfunction

  task automatic arrive(logic clockwise, logic [15:0] stamp, logic [11:0] id);
    @(negedge clk);
    if (clockwise) begin
      ring_cw_in_valid = 1'b1;
      ring_cw_in_flit = request(stamp, id);
    end else begin
      ring_ccw_in_valid = 1'b1;
      ring_ccw_in_flit = request(stamp, id);
    end
    @(negedge clk);
    ring_cw_in_valid = 1'b0;
    ring_ccw_in_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // the last clk falling edge before a rising aclk edge
  task automatic before_aclk_edge();
    @(negedge clk);
    while (aclk !== 1'b0) @(negedge clk);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    before_aclk_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (s_axi_arready !== 1'b1) before_aclk_edge();
    before_aclk_edge();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) before_aclk_edge();
    value = s_axi_rdata;
  endtask

  task automatic write_admit(logic [31:0] data, logic [3:0] strobe);
    before_aclk_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h004;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) before_aclk_edge();
    $display("ADMIT written at clk edge %0d, used from the cycle that ends at edge %0d", cycle + 1, cycle + 3);
    before_aclk_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1) before_aclk_edge();
  endtask

  int missed = 0;

  initial begin
    #1000;
    $error("time-out at clk edge %0d", cycle);
    $display("XPROP FAIL");
    $finish;
  end

  // a retry head behind an older anti-starvation entry, with no slot free. the write of TRK_SLOTS frees
  // one or two slots beyond the entry's, and in the revision the clk copy of the retry threshold alone
  // then decides the head's grant.
  task automatic head_behind_entry(int slots, int added, logic [15:0] stamp);
    logic [31:0] status;
    logic [31:0] level;
    arrive(1'b0, stamp, 12'h100);
    idle(2);
    arrive(1'b1, stamp + 16'h1000, 12'h200);
    idle(2);
    read_register(12'h008, status);
    read_register(12'h010, level);
    if (status[5:0] !== 6'(slots) || status[13:8] !== 6'd0 || status[21:16] !== 6'd1 || level[7:0] !== 8'd1) begin
      missed++;
      $display("FAIL no retry head waits: used %0d, free %0d, entries %0d, clockwise retry %0d at clk edge %0d",
               status[5:0], status[13:8], status[21:16], level[7:0], cycle);
    end else begin
      $display("clockwise retry head waits behind an anti-starvation entry, used %0d of %0d at clk edge %0d",
               status[5:0], slots, cycle);
    end
    write_admit(32'(slots + added), 4'b0001);
    idle(8);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] level;
    repeat (RESET_CYCLES) @(negedge aclk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    cycle = 0;
    idle(4);

    // fill the 16 tracker slots
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      ring_cw_in_valid = 1'b1;
      ring_cw_in_flit = request(16'h1000 + 16'(i), 12'(i));
    end
    @(negedge clk);
    ring_cw_in_valid = 1'b0;
    idle(4);

    head_behind_entry(16, 2, 16'h0800);
    head_behind_entry(18, 3, 16'h0900);

    // both heads and entries granted
    read_register(12'h008, status);
    read_register(12'h010, level);
    if (status[5:0] !== 6'd20 || status[13:8] !== 6'd1 || status[21:16] !== 6'd0 || level[7:0] !== 8'd0) begin
      missed++;
      $display("FAIL the retry heads were not granted: used %0d, free %0d, entries %0d, clockwise retry %0d at clk edge %0d",
               status[5:0], status[13:8], status[21:16], level[7:0], cycle);
    end
    idle(8);

    if (missed != 0) begin
      $error("%0d retry head states not reached", missed);
    end
    if (failures != 0) begin
      $error("%0d unknown control outputs", failures);
    end
    if (failures == 0 && missed == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
