module hf_counter #(
  parameter int INC_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [INC_W-1:0] inc,
  output logic [31:0]      value
);

  // the low byte adds the increment; each upper byte steps by one when every
  // byte below it carries, from increments prepared in the previous cycle
  logic [8:0]      low_sum;
  logic [3:1]      byte_full;
  logic [3:1][7:0] byte_next;
  logic [3:1]      byte_carry;
  logic            overflow;
  logic [31:0]     stepped;

  assign low_sum = {1'b0, value[7:0]} + 9'(inc);

  for (genvar b = 1; b < 4; b++) begin : g_byte
    assign byte_full[b] = (value[8*b +: 8] == 8'hff);
    assign byte_next[b] = value[8*b +: 8] + 8'd1;
  end

  assign byte_carry[1] = low_sum[8];
  assign byte_carry[2] = low_sum[8] && byte_full[1];
  assign byte_carry[3] = low_sum[8] && byte_full[1] && byte_full[2];
  assign overflow = low_sum[8] && byte_full[1] && byte_full[2] && byte_full[3];

  assign stepped[7:0] = low_sum[7:0];
  for (genvar b = 1; b < 4; b++) begin : g_step
    assign stepped[8*b +: 8] = byte_carry[b] ? byte_next[b] : value[8*b +: 8];
  end

  // clear wins over an event in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= '0;
    end else if (overflow) begin
      value <= '1;
    end else begin
      value <= stepped;
    end
  end

endmodule
