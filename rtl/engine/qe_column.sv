module qe_column
  import hf_pkg::*;
#(
  parameter int SLOTS = 28
) (
  input  logic                     rst_n,
  input  logic                     slope_clk,
  input  logic                     step_clk,
  input  logic                     incoming_clk,
  input  logic                     history_clk,
  input  logic                     judge_clk,
  input  logic                     result_clk,
  input  logic signed [14:0]       frame_u,
  input  logic signed [7:0]        frame_w,
  input  logic signed [14:0]       late_u,
  input  logic signed [7:0]        late_w,
  input  logic                     slot_valid,
  input  logic [COEF_W-1:0]        coef_c,
  input  logic [COEF_W-1:0]        coef_s,
  input  logic [15:0]              d_off,
  input  logic [3:0]               d_shift,
  input  logic [4:0]               miss_max,
  input  logic [3:0]               miss_half,
  input  logic [SLOTS-1:0][15:0]   slot_layer,
  input  logic [1:0]               phase,
  input  logic                     first,
  output logic                     result_valid,
  output logic [2:0]               result_dbin,
  output logic [15:0]              result_mask
);

  localparam int AGES = SLOTS / N_SLOTS;
  localparam int OFFSETS = 2 * WINDOW_REACH + 1;

  // slope t = w * C - u * S, within 24 bits
  logic signed [23:0] slope;

  always_ff @(posedge slope_clk) begin
    slope <= frame_w * $signed(coef_c) - frame_u * $signed(coef_s);
  end

  // x = u * C + w * S - 64 * D_OFF a stage later, and q = t * 919 >>> 16, the change of rho over one bin
  logic signed [24:0] step_x;
  logic signed [17:0] step_q;

  always_ff @(posedge step_clk) begin
    step_x <= late_u * $signed(coef_c) + late_w * $signed(coef_s) - 25'($signed({d_off, 6'd0}));
    step_q <= 18'((34'(slope) * 34'sd919) >>> 16);
  end

  // d-bins of windows h - 3 to h + 3: three bits picked at D_SHIFT, the range check from a static mask
  logic [25:0] high_mask;
  logic [OFFSETS-1:0] new_valid;
  logic [OFFSETS-1:0][2:0] new_dbin;

  assign high_mask = ~((26'd8 << d_shift) - 1'b1);

  for (genvar o = 0; o < OFFSETS; o++) begin : g_offset
    localparam int OFFSET = o - WINDOW_REACH;
    logic signed [25:0] moved;

    assign moved = 26'(step_x) + 26'(OFFSET) * 26'(step_q);
    assign new_dbin[o] = 3'(moved >>> d_shift);
    assign new_valid[o] = slot_valid && !moved[25] && ((moved & high_mask) == '0);
  end

  // slots of the incoming bin
  logic [2:0][OFFSETS-1:0] incoming_valid;
  logic [2:0][OFFSETS-1:0][2:0] incoming_dbin;

  always_ff @(posedge incoming_clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= '0;
    end else begin
      incoming_valid <= {incoming_valid[1:0], new_valid};
    end
  end

  always_ff @(posedge incoming_clk) begin
    incoming_dbin <= {incoming_dbin[1:0], new_dbin};
  end

  // last seven bins: a bin of age a keeps the d-bins of offsets a - 3 to 3, the windows not yet judged,
  // and the window being judged takes offset a - 3 from each
  logic [AGES-2:0][N_SLOTS-1:0][OFFSETS-1:0] aged_valid;
  logic [AGES-2:0][N_SLOTS-1:0][OFFSETS-1:0][2:0] aged_dbin;
  logic [SLOTS-1:0] judged_valid;
  logic [SLOTS-1:0][2:0] judged_dbin;

  for (genvar a = 0; a < AGES; a++) begin : g_age
    localparam int KEEP = OFFSETS - a;
    logic [N_SLOTS-1:0][KEEP-1:0] keep_valid;
    logic [N_SLOTS-1:0][KEEP-1:0][2:0] keep_dbin;

    if (a == 0) begin : g_first
      always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
          keep_valid <= '0;
        end else begin
          keep_valid <= {incoming_valid, new_valid};
        end
      end

      always_ff @(posedge history_clk) begin
        keep_dbin <= {incoming_dbin, new_dbin};
      end
    end else begin : g_next
      for (genvar i = 0; i < N_SLOTS; i++) begin : g_slot
        always_ff @(posedge history_clk or negedge rst_n) begin
          if (!rst_n) begin
            keep_valid[i] <= '0;
          end else begin
            keep_valid[i] <= aged_valid[a-1][i][OFFSETS-1:a];
          end
        end

        always_ff @(posedge history_clk) begin
          keep_dbin[i] <= aged_dbin[a-1][i][OFFSETS-1:a];
        end
      end
    end

    for (genvar i = 0; i < N_SLOTS; i++) begin : g_out
      if (a < AGES - 1) begin : g_aged
        assign aged_valid[a][i] = OFFSETS'(keep_valid[i]) << a;
        assign aged_dbin[a][i] = (3 * OFFSETS)'(keep_dbin[i]) << (3 * a);
      end

      assign judged_valid[N_SLOTS * a + i] = keep_valid[i][0];
      assign judged_dbin[N_SLOTS * a + i] = keep_dbin[i][0];
    end
  end

  // two pairs a cycle at phase p, (2p, 2p + 1) and (2p + 1, 2p + 2), with no pair 7
  logic [7:0] pair_low;
  logic [7:0] pair_high;
  logic pass_a;
  logic pass_b;
  logic high_pass;
  logic [4:0] layers_a;
  logic [4:0] layers_b;
  logic [15:0] mask_a;
  logic [15:0] mask_b;

  assign pair_low = 8'b11 << {phase, 1'b0};
  assign pair_high = 8'b11 << {phase, 1'b1};

  qe_dbin_eval #(.SLOTS(SLOTS)) u_eval_a (
    .slot_valid(judged_valid),
    .slot_dbin(judged_dbin),
    .slot_layer(slot_layer),
    .pair(pair_low),
    .miss_max(miss_max),
    .miss_half(miss_half),
    .pass(pass_a),
    .layers(layers_a),
    .mask(mask_a)
  );

  qe_dbin_eval #(.SLOTS(SLOTS)) u_eval_b (
    .slot_valid(judged_valid),
    .slot_dbin(judged_dbin),
    .slot_layer(slot_layer),
    .pair(pair_high),
    .miss_max(miss_max),
    .miss_half(miss_half),
    .pass(high_pass),
    .layers(layers_b),
    .mask(mask_b)
  );

  assign pass_b = high_pass && (phase != 2'd3);

  logic best_valid;
  logic [4:0] best_layers;
  logic [2:0] best_dbin;
  logic [15:0] best_mask;
  logic current_valid;
  logic take_a;
  logic take_b;
  logic mid_valid;
  logic [4:0] mid_layers;
  logic [2:0] mid_dbin;
  logic [15:0] mid_mask;
  logic next_valid;
  logic [4:0] next_layers;
  logic [2:0] next_dbin;
  logic [15:0] next_mask;

  // more layers wins, the lower pair on a tie
  assign current_valid = best_valid && !first;
  assign take_a = pass_a && (!current_valid || layers_a > best_layers);
  assign mid_valid = current_valid || pass_a;
  assign mid_layers = take_a ? layers_a : best_layers;
  assign mid_dbin = take_a ? {phase, 1'b0} : best_dbin;
  assign mid_mask = take_a ? mask_a : best_mask;
  assign take_b = pass_b && (!mid_valid || layers_b > mid_layers);
  assign next_valid = mid_valid || pass_b;
  assign next_layers = take_b ? layers_b : mid_layers;
  assign next_dbin = take_b ? {phase, 1'b1} : mid_dbin;
  assign next_mask = take_b ? mask_b : mid_mask;

  always_ff @(posedge judge_clk) begin
    best_valid <= next_valid;
    best_layers <= next_layers;
    best_dbin <= next_dbin;
    best_mask <= next_mask;
  end

  always_ff @(posedge result_clk) begin
    result_valid <= next_valid;
    result_dbin <= next_dbin;
    result_mask <= next_mask;
  end

endmodule
