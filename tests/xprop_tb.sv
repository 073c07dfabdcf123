`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 64;

  reg clk = 1'b0;
  reg aclk = 1'b0;
  reg rst_n = 1'b0;
  reg aresetn = 1'b0;

  wire       ring_cw_out_valid;
  wire       ring_ccw_out_valid;
  wire       slc_req_valid;
  wire       slc_rsp_valid;
  wire       slc_inj_ready;
  wire       s_axi_awready;
  wire       s_axi_wready;
  wire       s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire       s_axi_arready;
  wire       s_axi_rvalid;
  wire [1:0] s_axi_rresp;

  kratie_ni dut (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .aresetn            (aresetn),
    .tile_id            (6'd5),
    .ring_cw_in_valid   (1'b0),
    .ring_cw_in_flit    (352'b0),
    .ring_cw_out_valid  (ring_cw_out_valid),
    .ring_cw_out_flit   (),
    .ring_ccw_in_valid  (1'b0),
    .ring_ccw_in_flit   (352'b0),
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
    .slc_trk_release    (1'b0),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (12'b0),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (32'b0),
    .s_axi_wstrb        (4'b0),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (1'b1),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (12'b0),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (1'b1),
    .s_axi_rdata        (),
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

  task automatic expect_known(string name, logic [1:0] value, int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s is unknown in cycle %0d after reset", name, cycle);
      end
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge aclk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("ring_cw_out_valid", {1'b0, ring_cw_out_valid}, cycle);
      expect_known("ring_ccw_out_valid", {1'b0, ring_ccw_out_valid}, cycle);
      expect_known("slc_req_valid", {1'b0, slc_req_valid}, cycle);
      expect_known("slc_rsp_valid", {1'b0, slc_rsp_valid}, cycle);
      expect_known("slc_inj_ready", {1'b0, slc_inj_ready}, cycle);
      expect_known("s_axi_awready", {1'b0, s_axi_awready}, cycle);
      expect_known("s_axi_wready", {1'b0, s_axi_wready}, cycle);
      expect_known("s_axi_arready", {1'b0, s_axi_arready}, cycle);
      expect_known("s_axi_bvalid", {1'b0, s_axi_bvalid}, cycle);
      expect_known("s_axi_rvalid", {1'b0, s_axi_rvalid}, cycle);
      expect_known("s_axi_bresp", s_axi_bresp, cycle);
      expect_known("s_axi_rresp", s_axi_rresp, cycle);
    end
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("%0d unknown control outputs", failures);
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
