module hit_store_new (
  input  logic        clk,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  // the withdrawn macro, RM_IHPSG13_1P_512x64_c2_bm_bist, named only in this comment
  RM_IHPSG13_1P_256x64_c2_bm_bist u_store (
    .A_CLK(clk),
    .A_MEN(1'b1),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}})
  );

endmodule
