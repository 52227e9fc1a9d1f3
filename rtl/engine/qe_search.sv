module qe_search
  import hf_pkg::*;
#(
  parameter int PUSHES = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [27:0]                    read_even,
  input  logic [27:0]                    read_odd,
  input  logic                           read_valid,
  input  logic                           read_parity,
  input  logic                           read_bin_end,
  input  logic                           read_judge,
  input  logic                           read_on,
  input  logic                           closed_bin_full,
  input  logic [N_COL-1:0][COEF_W-1:0]   coef_c,
  input  logic [N_COL-1:0][COEF_W-1:0]   coef_s,
  input  logic [15:0]                    d_off,
  input  logic [3:0]                     d_shift,
  input  logic [4:0]                     miss_max,
  input  logic [3:0]                     miss_half,
  output logic [PUSHES-1:0]              seg_push,
  output logic [PUSHES-1:0][SEG_W-1:0]   seg_word,
  output logic                           slice_end,
  output logic                           slice_bin_full
);

  localparam int SLOTS = 5 * N_SLOTS;

  // slot of the even or odd bank, u and v already cut to 12 bits
  logic [27:0] word;
  logic slot_clk;
  logic signed [11:0] u12;
  logic signed [11:0] v12;
  logic [3:0] layer3;
  logic valid3;
  logic bin_end3;
  logic judge3;
  logic on3;

  assign word = read_parity ? read_odd : read_even;

  hf_clock_gate u_slot_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    u12 <= word[11:0];
    v12 <= word[23:12];
    layer3 <= word[27:24];
  end

  // slot tags through the column stages
  logic valid4;
  logic bin_end4;
  logic judge4;
  logic on4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      bin_end3 <= 1'b0;
      judge3 <= 1'b0;
      on3 <= 1'b0;
      valid4 <= 1'b0;
      bin_end4 <= 1'b0;
      judge4 <= 1'b0;
      on4 <= 1'b0;
    end else begin
      valid3 <= read_valid;
      bin_end3 <= read_bin_end;
      judge3 <= read_judge;
      on3 <= read_on;
      valid4 <= valid3;
      bin_end4 <= bin_end3;
      judge4 <= judge3;
      on4 <= on3;
    end
  end

  // column array clocks
  logic product_clk;
  logic incoming_clk;
  logic history_clk;
  logic judge_clk;
  logic result_clk;
  logic judging;
  logic [1:0] phase;
  logic done;

  assign done = judging && (phase == 2'd3);

  hf_clock_gate u_product_gate (
    .clk(clk),
    .enable(valid3),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  hf_clock_gate u_incoming_gate (
    .clk(clk),
    .enable(on4 || !rst_n),
    .scan_en(scan_en),
    .gclk(incoming_clk)
  );

  hf_clock_gate u_history_gate (
    .clk(clk),
    .enable(bin_end4 || !rst_n),
    .scan_en(scan_en),
    .gclk(history_clk)
  );

  hf_clock_gate u_judge_gate (
    .clk(clk),
    .enable(judging),
    .scan_en(scan_en),
    .gclk(judge_clk)
  );

  hf_clock_gate u_result_gate (
    .clk(clk),
    .enable(done),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  // layers, kept once for all columns
  logic [3:0] layer4;
  logic [2:0][3:0] incoming_layer;
  logic [SLOTS-1:0][3:0] history_layer;
  logic [SLOTS-1:0][15:0] slot_layer;

  always_ff @(posedge product_clk) begin
    layer4 <= layer3;
  end

  always_ff @(posedge incoming_clk) begin
    incoming_layer <= {incoming_layer[1:0], layer4};
  end

  always_ff @(posedge history_clk) begin
    history_layer <= {history_layer[SLOTS-5:0], incoming_layer, layer4};
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_decode
    assign slot_layer[s] = 16'd1 << history_layer[s];
  end

  // window judged over the four cycles of the next bin
  logic [6:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judging <= 1'b0;
      phase <= '0;
      window <= '0;
    end else begin
      if (bin_end4 && judge4) begin
        judging <= 1'b1;
        phase <= '0;
      end else if (judging) begin
        phase <= phase + 1'b1;
        judging <= !done;
      end
      if (done) begin
        window <= window + 1'b1;
      end
    end
  end

  logic [N_COL-1:0] result_valid;
  logic [N_COL-1:0][2:0] result_dbin;
  logic [N_COL-1:0][15:0] result_mask;

  for (genvar k = 0; k < N_COL; k++) begin : g_col
    qe_column #(.SLOTS(SLOTS)) u_column (
      .rst_n(rst_n),
      .product_clk(product_clk),
      .incoming_clk(incoming_clk),
      .history_clk(history_clk),
      .judge_clk(judge_clk),
      .result_clk(result_clk),
      .u12(u12),
      .v12(v12),
      .slot_valid(valid4),
      .coef_c(coef_c[k]),
      .coef_s(coef_s[k]),
      .d_off(d_off),
      .d_shift(d_shift),
      .miss_max(miss_max),
      .miss_half(miss_half),
      .slot_layer(slot_layer),
      .phase(phase),
      .first(phase == 2'd0),
      .result_valid(result_valid[k]),
      .result_dbin(result_dbin[k]),
      .result_mask(result_mask[k])
    );
  end

  // emission in column order, PUSHES columns a cycle
  logic emitting;
  logic [1:0] emit_phase;
  logic [6:0] result_window;
  logic result_last;

  // the closed slice's bin-full flag holds until the next swap, long after window 0
  always_ff @(posedge result_clk) begin
    result_window <= window;
    result_last <= (window == 7'(N_BINS - 1));
    if (window == '0) begin
      slice_bin_full <= closed_bin_full;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_phase <= '0;
    end else begin
      if (done) begin
        emitting <= 1'b1;
        emit_phase <= '0;
      end else if (emitting) begin
        emit_phase <= emit_phase + 1'b1;
        emitting <= (emit_phase != 2'd3);
      end
    end
  end

  always_comb begin
    seg_push = '0;
    seg_word = '0;
    for (int w = 0; w < PUSHES; w++) begin
      for (int k = 0; k < N_COL; k++) begin
        if (k == int'(emit_phase) * PUSHES + w) begin
          seg_push[w] = emitting && result_valid[k];
          seg_word[w] = {result_mask[k], result_dbin[k], 3'(k), result_window};
        end
      end
    end
  end

  assign slice_end = emitting && (emit_phase == 2'd3) && result_last;

endmodule
