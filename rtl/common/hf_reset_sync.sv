module hf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode takes the reset straight from the port; a kit multiplexer keeps
  // synthesis from building the select of gates that could pulse the clear
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_n),
    .S(test_mode),
    .X(rst_n_sync)
  );

endmodule
