module qe_search
  import hf_pkg::*;
  import qe_angle_pkg::*;
#(
  parameter int PUSHES = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [SLOT_W-1:0]              read_even,
  input  logic [SLOT_W-1:0]              read_odd,
  input  logic                           read_valid,
  input  logic                           read_last,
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

  localparam int SLOTS = (2 * WINDOW_REACH + 1) * N_SLOTS;
  localparam int LAST = 3;

  // bin of the slot being read, so also its bank, and the rotation of that bin
  logic bin_clk;
  logic [6:0] slot_bin;
  logic [6:0] next_bin;
  logic signed [ROT_W-1:0] rot_cos;
  logic signed [ROT_W-1:0] rot_sin;

  assign next_bin = read_last ? '0 : slot_bin + 1'b1;

  // also open during reset, so that the bin and rotation clear without a reset edge
  hf_clock_gate u_bin_gate (
    .clk(clk),
    .enable(read_bin_end || !rst_n),
    .scan_en(scan_en),
    .gclk(bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_bin <= '0;
      rot_cos <= ROT_COS[0];
      rot_sin <= ROT_SIN[0];
    end else begin
      slot_bin <= next_bin;
      rot_cos <= ROT_COS[next_bin];
      rot_sin <= ROT_SIN[next_bin];
    end
  end

  // slot tags through the stages
  logic [LAST:0] valid;
  logic [LAST:0] bin_end;
  logic [LAST:0] judge;
  logic [LAST:0] on;

  assign valid[0] = read_valid;
  assign bin_end[0] = read_bin_end;
  assign judge[0] = read_judge;
  assign on[0] = read_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[LAST:1] <= '0;
      bin_end[LAST:1] <= '0;
      judge[LAST:1] <= '0;
      on[LAST:1] <= '0;
    end else begin
      valid[LAST:1] <= valid[LAST-1:0];
      bin_end[LAST:1] <= bin_end[LAST-1:0];
      judge[LAST:1] <= judge[LAST-1:0];
      on[LAST:1] <= on[LAST-1:0];
    end
  end

  // one clock gate per stage, stages 2 and 3 clock the columns
  logic [LAST:1] stage_clk;

  for (genvar n = 1; n <= LAST; n++) begin : g_gate
    hf_clock_gate u_gate (
      .clk(clk),
      .enable(valid[n-1]),
      .scan_en(scan_en),
      .gclk(stage_clk[n])
    );
  end

  // slot of the even or odd bank
  logic [SLOT_W-1:0] word;
  logic signed [UV_RANGE_W-1:0] slot_u;
  logic signed [UV_RANGE_W-1:0] slot_v;

  assign word = slot_bin[0] ? read_odd : read_even;
  assign slot_u = word[0 +: UV_RANGE_W];
  assign slot_v = word[UV_RANGE_W +: UV_RANGE_W];

  // layers up to the columns' history
  logic [3:0] layer_q [1:LAST];

  for (genvar n = 1; n <= LAST; n++) begin : g_layer
    logic [3:0] layer;

    if (n == 1) begin : g_first
      always_ff @(posedge stage_clk[n]) begin
        layer <= word[2 * UV_RANGE_W +: 4];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[n]) begin
        layer <= layer_q[n-1];
      end
    end

    assign layer_q[n] = layer;
  end

  // stage 1: the hit in its bin's frame, u within 15 bits and w within 8 for every hit the map keeps;
  // the sum across needs only its low 21 bits
  logic signed [27:0] along;
  logic signed [20:0] across;
  logic signed [14:0] frame_u;
  logic signed [7:0] frame_w;

  assign along = slot_u * rot_cos + slot_v * rot_sin;
  assign across = slot_v * rot_cos - slot_u * rot_sin;

  always_ff @(posedge stage_clk[1]) begin
    frame_u <= 15'(along >>> 13);
    frame_w <= 8'(across >>> 13);
  end

  // stage 2: the frame again, for the line distance a stage after the slope
  logic signed [14:0] late_u;
  logic signed [7:0] late_w;

  always_ff @(posedge stage_clk[2]) begin
    late_u <= frame_u;
    late_w <= frame_w;
  end

  // column array clocks
  logic incoming_clk;
  logic history_clk;
  logic judge_clk;
  logic result_clk;
  logic judging;
  logic [1:0] phase;
  logic done;

  assign done = judging && (phase == 2'd3);

  hf_clock_gate u_incoming_gate (
    .clk(clk),
    .enable(on[LAST] || !rst_n),
    .scan_en(scan_en),
    .gclk(incoming_clk)
  );

  hf_clock_gate u_history_gate (
    .clk(clk),
    .enable(bin_end[LAST] || !rst_n),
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
  logic [2:0][3:0] incoming_layer;
  logic [SLOTS-1:0][3:0] history_layer;
  logic [SLOTS-1:0][15:0] slot_layer;

  always_ff @(posedge incoming_clk) begin
    incoming_layer <= {incoming_layer[1:0], layer_q[LAST]};
  end

  always_ff @(posedge history_clk) begin
    history_layer <= {history_layer[SLOTS-5:0], incoming_layer, layer_q[LAST]};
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
      if (bin_end[LAST] && judge[LAST]) begin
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
      .slope_clk(stage_clk[2]),
      .step_clk(stage_clk[3]),
      .incoming_clk(incoming_clk),
      .history_clk(history_clk),
      .judge_clk(judge_clk),
      .result_clk(result_clk),
      .frame_u(frame_u),
      .frame_w(frame_w),
      .late_u(late_u),
      .late_w(late_w),
      .slot_valid(valid[LAST]),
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

  // the window counter has moved on by one while its segments go out
  assign result_window = window - 1'b1;
  assign result_last = (window == '0);

  // the closed slice's bin-full flag holds until the next swap, long after window 0
  always_ff @(posedge result_clk) begin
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
