module hf_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W:0] count;

  // one clock gate for each row, so a row is clocked only when written;
  // rows have no reset because a row is read only after it was written
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0][WIDTH-1:0] row_read;

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic row_clk;

    hf_clock_gate u_gate (
      .clk(clk),
      .enable(push && wr_ptr == PTR_W'(i)),
      .scan_en(scan_en),
      .gclk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      storage[i] <= push_data;
    end

    assign row_read[i] = (rd_ptr == PTR_W'(i)) ? storage[i] : '0;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | row_read[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        wr_ptr <= (wr_ptr == PTR_W'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= (rd_ptr == PTR_W'(DEPTH - 1)) ? '0 : rd_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  assign head_valid = (count != '0);

  // credits upstream keep the queue from overflowing
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && count == (PTR_W+1)'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && count == '0));

endmodule
