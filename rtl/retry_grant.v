(* keep_hierarchy *)
module retry_grant (
  input  wire       eligible,
  input  wire [2:0] slots,
  input  wire [2:0] arrivals_ahead,
  output wire       grant
);

  assign grant = eligible & slots[0] & (~arrivals_ahead[0] | slots[1]) & (~arrivals_ahead[1] | slots[2]) & ~arrivals_ahead[2];

endmodule
