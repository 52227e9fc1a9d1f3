module hit_store_old (
  input  logic        clk,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  wire [63:0] ones = {64{1'b1}};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_store (
    .A_CLK(clk),
    .A_MEN(1'b1),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(ones)
  );

endmodule
