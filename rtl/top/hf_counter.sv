module hf_counter #(
  parameter int INC_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [INC_W-1:0] inc,
  output logic [31:0]      value
);

  logic [32:0] sum;

  assign sum = {1'b0, value} + 33'(inc);

  // clear wins over an event in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else if (sum[32]) begin
      value <= '1;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule
