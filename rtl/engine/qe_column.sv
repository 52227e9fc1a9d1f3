module qe_column
  import hf_pkg::*;
#(
  parameter int SLOTS = 20
) (
  input  logic                     rst_n,
  input  logic                     product_clk,
  input  logic                     incoming_clk,
  input  logic                     history_clk,
  input  logic                     judge_clk,
  input  logic                     result_clk,
  input  logic signed [11:0]       u12,
  input  logic signed [11:0]       v12,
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

  // rho = u12 * C + v12 * S less 64 * D_OFF, the offset taken into the second product
  logic signed [21:0] u_product;
  logic signed [22:0] v_offset;
  logic signed [23:0] offset_rho;
  logic [23:0] high_mask;
  logic [2:0] dbin;
  logic in_range;

  always_ff @(posedge product_clk) begin
    u_product <= u12 * $signed(coef_c);
    v_offset <= v12 * $signed(coef_s) - 23'($signed({d_off, 6'd0}));
  end

  // d-bin: three bits picked at D_SHIFT, the range check in parallel from a static mask
  assign offset_rho = 24'(u_product) + 24'(v_offset);
  assign high_mask = ~((24'd8 << d_shift) - 1'b1);
  assign dbin = 3'(offset_rho >> d_shift);
  assign in_range = !offset_rho[23] && ((offset_rho & high_mask) == '0);

  // slots of the incoming bin and of the last five bins
  logic [2:0] incoming_valid;
  logic [2:0][2:0] incoming_dbin;
  logic new_valid;
  logic [SLOTS-1:0] history_valid;
  logic [SLOTS-1:0][2:0] history_dbin;

  assign new_valid = slot_valid && in_range;

  always_ff @(posedge incoming_clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_valid <= '0;
    end else begin
      incoming_valid <= {incoming_valid[1:0], new_valid};
    end
  end

  always_ff @(posedge incoming_clk) begin
    incoming_dbin <= {incoming_dbin[1:0], dbin};
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[SLOTS-5:0], incoming_valid, new_valid};
    end
  end

  always_ff @(posedge history_clk) begin
    history_dbin <= {history_dbin[SLOTS-5:0], incoming_dbin, dbin};
  end

  // two d-bins a cycle, the best kept
  logic pass_a;
  logic pass_b;
  logic [4:0] layers_a;
  logic [4:0] layers_b;
  logic [15:0] mask_a;
  logic [15:0] mask_b;

  qe_dbin_eval #(.SLOTS(SLOTS)) u_eval_a (
    .slot_valid(history_valid),
    .slot_dbin(history_dbin),
    .slot_layer(slot_layer),
    .dbin({phase, 1'b0}),
    .miss_max(miss_max),
    .miss_half(miss_half),
    .pass(pass_a),
    .layers(layers_a),
    .mask(mask_a)
  );

  qe_dbin_eval #(.SLOTS(SLOTS)) u_eval_b (
    .slot_valid(history_valid),
    .slot_dbin(history_dbin),
    .slot_layer(slot_layer),
    .dbin({phase, 1'b1}),
    .miss_max(miss_max),
    .miss_half(miss_half),
    .pass(pass_b),
    .layers(layers_b),
    .mask(mask_b)
  );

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

  // more layers wins, the lower d-bin on a tie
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
