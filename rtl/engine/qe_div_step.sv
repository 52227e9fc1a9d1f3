module qe_div_step #(
  parameter int W = 17
) (
  input  logic [W-1:0] remainder,
  input  logic [W-1:0] divisor,
  input  logic         dividend_bit,
  output logic [W-1:0] remainder_next,
  output logic         quotient_bit
);

  logic [W:0] shifted;
  logic [W:0] difference;

  // restoring step, remainder stays below the divisor
  assign shifted = {remainder, dividend_bit};
  assign difference = shifted - {1'b0, divisor};
  assign quotient_bit = !difference[W];
  assign remainder_next = quotient_bit ? difference[W-1:0] : shifted[W-1:0];

endmodule
