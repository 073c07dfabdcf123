module reset_sync (
  input  wire clk,
  input  wire arst_n,
  output wire rst
);

  reg reset_meta;
  reg reset_hold;

  // assert at once, release two edges after arst_n rises
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_meta <= 1'b1;
      reset_hold <= 1'b1;
    end else begin
      reset_meta <= 1'b0;
      reset_hold <= reset_meta;
    end
  end

  assign rst = reset_hold;

endmodule
