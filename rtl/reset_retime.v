module reset_retime (
  input  wire clk,
  input  wire rst_async,
  output wire rst
);

  reg retime_meta;
  reg retime_hold;

  // sample the asserted reset, so that it reaches the domain at an edge
  always @(posedge clk) begin
    retime_meta <= rst_async;
    retime_hold <= retime_meta;
  end

  assign rst = retime_hold;

endmodule
