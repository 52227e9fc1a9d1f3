module qe_intake
  import hf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [LHIT_W-1:0] hin_data,
  input  logic              hin_valid,
  output logic              hin_ready,
  output logic              in_valid,
  output logic [LHIT_W-1:0] in_word
);

  localparam int WAIT_W = $clog2(SWAP_MIN);

  // port registers
  logic [LHIT_W-1:0] port_word;
  logic port_valid;
  logic port_ready;
  logic take;

  always_ff @(posedge clk) begin
    port_word <= hin_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= hin_valid;
      port_ready <= hin_ready;
    end
  end

  assign take = port_valid && port_ready;

  // skid buffer and admission of close words
  logic [LHIT_W-1:0] hold0;
  logic [LHIT_W-1:0] hold1;
  logic [1:0] hold_count;
  logic [1:0] hold_count_next;
  logic [LHIT_W-1:0] head_word;
  logic head_valid;
  logic admit;
  logic load0;
  logic load1;
  logic [WAIT_W-1:0] swap_wait;
  logic [1:0] hold_clk;

  assign head_word = (hold_count != 2'd0) ? hold0 : port_word;
  assign head_valid = (hold_count != 2'd0) || take;
  assign admit = head_valid && (!head_word[LHIT_CLOSE] || swap_wait == '0);
  assign hold_count_next = hold_count + 2'(take) - 2'(admit);

  assign load0 = (admit && hold_count == 2'd2) || (take && !admit && hold_count == 2'd0) || (take && admit && hold_count == 2'd1);
  assign load1 = take && ((!admit && hold_count == 2'd1) || (admit && hold_count == 2'd2));

  hf_clock_gate u_hold0_gate (
    .clk(clk),
    .enable(load0),
    .scan_en(scan_en),
    .gclk(hold_clk[0])
  );

  hf_clock_gate u_hold1_gate (
    .clk(clk),
    .enable(load1),
    .scan_en(scan_en),
    .gclk(hold_clk[1])
  );

  always_ff @(posedge hold_clk[0]) begin
    hold0 <= (hold_count == 2'd2) ? hold1 : port_word;
  end

  always_ff @(posedge hold_clk[1]) begin
    hold1 <= port_word;
  end

  // a close may enter the map only SWAP_MIN cycles after the one before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      hin_ready <= 1'b0;
      swap_wait <= '0;
    end else begin
      hold_count <= hold_count_next;
      hin_ready <= (hold_count_next == 2'd0);
      if (admit && head_word[LHIT_CLOSE]) begin
        swap_wait <= WAIT_W'(SWAP_MIN - 1);
      end else if (swap_wait != '0) begin
        swap_wait <= swap_wait - 1'b1;
      end
    end
  end

  // input register, edge 0 of the map
  logic in_clk;

  hf_clock_gate u_input_gate (
    .clk(clk),
    .enable(admit),
    .scan_en(scan_en),
    .gclk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word <= head_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= admit;
    end
  end

endmodule
