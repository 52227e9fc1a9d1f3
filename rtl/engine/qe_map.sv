module qe_map
  import hf_pkg::*;
  import qe_angle_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [LHIT_W-1:0]  in_word,
  output logic               out_valid,
  output logic               out_hit,
  output logic               out_close,
  output logic               out_drop,
  output logic [6:0]         out_bin,
  output logic [ENTRY_W-1:0] out_entry
);

  localparam int LAST = 15;
  localparam int META_W = 18;

  logic [LAST:0] valid;
  logic [LAST:1] stage_clk;

  // stage valids and one clock gate per stage
  assign valid[0] = in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[LAST:1] <= '0;
    end else begin
      valid[LAST:1] <= valid[LAST-1:0];
    end
  end

  for (genvar n = 1; n <= LAST; n++) begin : g_gate
    hf_clock_gate u_gate (
      .clk(clk),
      .enable(valid[n-1]),
      .scan_en(scan_en),
      .gclk(stage_clk[n])
    );
  end

  // coordinates up to the products, layer, id and flags up to packing
  logic [COORD_W-1:0] lx_q [0:12];
  logic [COORD_W-1:0] ly_q [0:12];
  logic [META_W-1:0] meta_q [0:14];

  assign lx_q[0] = in_word[LHIT_X_LSB +: COORD_W];
  assign ly_q[0] = in_word[LHIT_Y_LSB +: COORD_W];
  assign meta_q[0] = in_word[LHIT_LAYER_LSB +: META_W];

  for (genvar n = 1; n <= 12; n++) begin : g_coord
    logic [COORD_W-1:0] lx;
    logic [COORD_W-1:0] ly;

    always_ff @(posedge stage_clk[n]) begin
      lx <= lx_q[n-1];
      ly <= ly_q[n-1];
    end

    assign lx_q[n] = lx;
    assign ly_q[n] = ly;
  end

  for (genvar n = 1; n <= 14; n++) begin : g_meta
    logic [META_W-1:0] meta;

    always_ff @(posedge stage_clk[n]) begin
      meta <= meta_q[n-1];
    end

    assign meta_q[n] = meta;
  end

  // edges 1 and 2: squares from a signed high byte and a 9-bit low part
  logic [14:0] x_hh;
  logic [14:0] y_hh;
  logic [14:0] x_hh_q;
  logic [14:0] y_hh_q;
  logic signed [16:0] x_hl_q;
  logic signed [16:0] y_hl_q;
  logic [17:0] x_ll_q;
  logic [17:0] y_ll_q;

  assign x_hh = $signed(lx_q[0][16:9]) * $signed(lx_q[0][16:9]);
  assign y_hh = $signed(ly_q[0][16:9]) * $signed(ly_q[0][16:9]);

  always_ff @(posedge stage_clk[1]) begin
    x_hh_q <= x_hh;
    y_hh_q <= y_hh;
    x_hl_q <= $signed(lx_q[0][16:9]) * $signed({1'b0, lx_q[0][8:0]});
    y_hl_q <= $signed(ly_q[0][16:9]) * $signed({1'b0, ly_q[0][8:0]});
    x_ll_q <= lx_q[0][8:0] * lx_q[0][8:0];
    y_ll_q <= ly_q[0][8:0] * ly_q[0][8:0];
  end

  logic [32:0] x_sq_q;
  logic [32:0] y_sq_q;

  always_ff @(posedge stage_clk[2]) begin
    x_sq_q <= {x_hh_q, 18'd0} + {{6{x_hl_q[16]}}, x_hl_q, 10'd0} + {15'd0, x_ll_q};
    y_sq_q <= {y_hh_q, 18'd0} + {{6{y_hl_q[16]}}, y_hl_q, 10'd0} + {15'd0, y_ll_q};
  end

  // edge 3: r2 and the range precheck
  // every hit with r2 below 2^22 maps outside the 17-bit range of U or V, with margin,
  // so it is dropped here and only exponents 22 to 33 are built further on
  logic [27:0] r2;
  logic [27:0] r2_q;
  logic inner_q [3:14];

  assign r2 = 28'(({1'b0, x_sq_q} + {1'b0, y_sq_q}) >> 6);

  always_ff @(posedge stage_clk[3]) begin
    r2_q <= r2;
    inner_q[3] <= (r2[27:16] == '0);
  end

  for (genvar n = 4; n <= 14; n++) begin : g_inner
    logic inner;

    always_ff @(posedge stage_clk[n]) begin
      inner <= inner_q[n-1];
    end

    assign inner_q[n] = inner;
  end

  // edge 4: normalisation to a mantissa in [2^16, 2^17), leading one implied
  logic [27:0] norm [0:4];
  logic [3:0] lead_zeros [0:4];
  logic [3:0] shift_q [4:14];
  logic [15:0] mant_q [4:11];

  assign norm[0] = r2_q;
  assign lead_zeros[0] = '0;

  for (genvar i = 0; i < 4; i++) begin : g_norm
    localparam int SHIFT = 8 >> i;
    logic top_zero;

    assign top_zero = (norm[i][27 -: SHIFT] == '0);
    assign norm[i+1] = top_zero ? (norm[i] << SHIFT) : norm[i];
    assign lead_zeros[i+1] = top_zero ? (lead_zeros[i] | 4'(SHIFT)) : lead_zeros[i];
  end

  // shift_q is e - 22, the right shift beyond the first ten
  for (genvar n = 4; n <= 14; n++) begin : g_shift
    logic [3:0] shift;

    if (n == 4) begin : g_first
      always_ff @(posedge stage_clk[n]) begin
        shift <= 4'd11 - lead_zeros[4];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[n]) begin
        shift <= shift_q[n-1];
      end
    end

    assign shift_q[n] = shift;
  end

  // edges 5 to 12: reciprocal array divider, two rows a stage
  logic [16:0] rem_q [4:12];
  logic [15:0] quot_q [4:12];

  assign rem_q[4] = 17'h0ffff;
  assign quot_q[4] = '0;

  for (genvar n = 4; n <= 11; n++) begin : g_mant
    logic [15:0] mantissa;

    if (n == 4) begin : g_first
      always_ff @(posedge stage_clk[n]) begin
        mantissa <= norm[4][26:11];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[n]) begin
        mantissa <= mant_q[n-1];
      end
    end

    assign mant_q[n] = mantissa;
  end

  for (genvar n = 5; n <= 12; n++) begin : g_recip
    logic [16:0] row_rem;
    logic [16:0] next_rem;
    logic row_bit;
    logic next_bit;
    logic [16:0] remainder;
    logic [15:0] quotient;

    qe_div_step #(.W(17)) u_row0 (
      .remainder(rem_q[n-1]),
      .divisor({1'b1, mant_q[n-1]}),
      .dividend_bit(1'b1),
      .remainder_next(row_rem),
      .quotient_bit(row_bit)
    );

    qe_div_step #(.W(17)) u_row1 (
      .remainder(row_rem),
      .divisor({1'b1, mant_q[n-1]}),
      .dividend_bit(1'b1),
      .remainder_next(next_rem),
      .quotient_bit(next_bit)
    );

    always_ff @(posedge stage_clk[n]) begin
      remainder <= next_rem;
      quotient <= {quot_q[n-1][13:0], row_bit, next_bit};
    end

    assign rem_q[n] = remainder;
    assign quot_q[n] = quotient;
  end

  // edge 7: region, the smaller-side coordinate a and the sum s
  localparam logic [2:0] REGION_OUT = 3'd0;
  localparam logic [2:0] REGION_UPPER = 3'd1;
  localparam logic [2:0] REGION_STEEP = 3'd2;
  localparam logic [2:0] REGION_LOWER = 3'd3;
  localparam logic [2:0] REGION_LEFT = 3'd4;

  logic [16:0] abs_x;
  logic [16:0] abs_y;
  logic [2:0] region;
  logic [2:0] region_q [7:14];
  logic [16:0] side_q [7:12];
  logic [16:0] sum_q [7:12];

  assign abs_x = lx_q[6][16] ? 17'(-lx_q[6]) : lx_q[6];
  assign abs_y = ly_q[6][16] ? 17'(-ly_q[6]) : ly_q[6];

  always_comb begin
    region = REGION_OUT;
    if (!lx_q[6][16] && lx_q[6] != '0) begin
      if (ly_q[6][16]) begin
        region = REGION_LOWER;
      end else if (ly_q[6] > lx_q[6]) begin
        region = REGION_STEEP;
      end else begin
        region = REGION_UPPER;
      end
    end else if (!ly_q[6][16] && ly_q[6] != '0) begin
      region = REGION_LEFT;
    end
  end

  // a stays below s in every region that keeps the hit, so the quotient p has 12 bits
  logic [16:0] small_side;
  logic [16:0] side_sum;

  always_ff @(posedge stage_clk[7]) begin
    small_side <= (region == REGION_STEEP || region == REGION_LEFT) ? abs_x : abs_y;
    side_sum <= 17'(abs_x + abs_y);
  end

  assign side_q[7] = small_side;
  assign sum_q[7] = side_sum;

  for (genvar n = 7; n <= 14; n++) begin : g_region
    logic [2:0] bin_region;

    if (n == 7) begin : g_first
      always_ff @(posedge stage_clk[n]) begin
        bin_region <= region;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[n]) begin
        bin_region <= region_q[n-1];
      end
    end

    assign region_q[n] = bin_region;
  end

  for (genvar n = 8; n <= 12; n++) begin : g_bin_sum
    logic [16:0] sum;

    always_ff @(posedge stage_clk[n]) begin
      sum <= sum_q[n-1];
    end

    assign sum_q[n] = sum;
  end

  // edges 8 to 13: p = 4096 * a / s, two quotient bits a cycle
  logic [11:0] bin_quot_q [8:13];
  logic [11:0] p_q;

  for (genvar n = 8; n <= 13; n++) begin : g_bin_div
    localparam int BITS = 2 * (n - 7);
    logic [16:0] row_rem;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] next_rem;
    /* verilator lint_on UNUSEDSIGNAL */
    logic row_bit;
    logic next_bit;
    logic [BITS-1:0] quotient;

    qe_div_step #(.W(17)) u_row0 (
      .remainder(side_q[n-1]),
      .divisor(sum_q[n-1]),
      .dividend_bit(1'b0),
      .remainder_next(row_rem),
      .quotient_bit(row_bit)
    );

    qe_div_step #(.W(17)) u_row1 (
      .remainder(row_rem),
      .divisor(sum_q[n-1]),
      .dividend_bit(1'b0),
      .remainder_next(next_rem),
      .quotient_bit(next_bit)
    );

    if (n == 8) begin : g_first
      always_ff @(posedge stage_clk[n]) begin
        quotient <= {row_bit, next_bit};
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[n]) begin
        quotient <= {bin_quot_q[n-1][BITS-3:0], row_bit, next_bit};
      end
    end

    assign bin_quot_q[n] = 12'(quotient);

    if (n < 13) begin : g_carry
      logic [16:0] remainder;

      always_ff @(posedge stage_clk[n]) begin
        remainder <= next_rem;
      end

      assign side_q[n] = remainder;
    end
  end

  assign p_q = bin_quot_q[13];

  // edge 14: k, the number of bin edges at or below p
  // the compares form a thermometer code, so bit j of k is the parity of the compares at multiples of 2^j
  logic [N_EDGES:1] above;
  logic [5:0] k;
  logic [5:0] k_q;

  always_comb begin
    for (int m = 1; m <= N_EDGES; m++) begin
      above[m] = (p_q >= BIN_EDGE[m]);
    end
    k = '0;
    for (int j = 0; j < 6; j++) begin
      for (int m = 1 << j; m <= N_EDGES; m += 1 << j) begin
        k[j] = k[j] ^ above[m];
      end
    end
  end

  always_ff @(posedge stage_clk[14]) begin
    k_q <= k;
  end

  // edge 15: bin from the region, margins only up to seven bins deep
  logic [6:0] bin;
  logic bin_ok;

  always_comb begin
    bin = 7'd8 + 7'(k_q);
    bin_ok = 1'b1;
    case (region_q[14])
      REGION_STEEP: begin
        bin = 7'd119 - 7'(k_q);
      end
      REGION_LOWER: begin
        bin = 7'd7 - 7'(k_q);
        bin_ok = (k_q[5:3] == '0);
      end
      REGION_LEFT: begin
        bin = 7'd120 + 7'(k_q);
        bin_ok = (k_q[5:3] == '0);
      end
      REGION_OUT: begin
        bin_ok = 1'b0;
      end
      default: begin
        bin_ok = 1'b1;
      end
    endcase
  end

  // edges 13 and 14: products lx * Q and ly * Q, Q split into bytes
  logic signed [24:0] x_lo_q;
  logic signed [24:0] x_hi_q;
  logic signed [24:0] y_lo_q;
  logic signed [24:0] y_hi_q;

  always_ff @(posedge stage_clk[13]) begin
    x_lo_q <= $signed(lx_q[12]) * $signed({1'b0, quot_q[12][7:0]});
    x_hi_q <= $signed(lx_q[12]) * $signed({1'b0, quot_q[12][15:8]});
    y_lo_q <= $signed(ly_q[12]) * $signed({1'b0, quot_q[12][7:0]});
    y_hi_q <= $signed(ly_q[12]) * $signed({1'b0, quot_q[12][15:8]});
  end

  logic [22:0] x_prod;
  logic [22:0] y_prod;
  logic signed [22:0] x_prod_q;
  logic signed [22:0] y_prod_q;

  assign x_prod = 23'(({x_hi_q, 8'd0} + {{8{x_lo_q[24]}}, x_lo_q}) >> 10);
  assign y_prod = 23'(({y_hi_q, 8'd0} + {{8{y_lo_q[24]}}, y_lo_q}) >> 10);

  always_ff @(posedge stage_clk[14]) begin
    x_prod_q <= x_prod;
    y_prod_q <= y_prod;
  end

  // edge 15: scaling by 2^(12 - e) as a right shift by 10 + shift_q, range check and packing
  logic signed [22:0] x_scaled;
  logic signed [22:0] y_scaled;
  logic u_ok;
  logic v_ok;
  logic [ENTRY_W-1:0] entry_q;
  logic drop_q;
  logic hit_q;
  logic close_q;
  logic [6:0] bin_15_q;

  assign x_scaled = x_prod_q >>> shift_q[14];
  assign y_scaled = y_prod_q >>> shift_q[14];
  assign u_ok = (x_scaled[22:UV_RANGE_W-1] == '0) || (x_scaled[22:UV_RANGE_W-1] == '1);
  assign v_ok = (y_scaled[22:UV_RANGE_W-1] == '0) || (y_scaled[22:UV_RANGE_W-1] == '1);

  always_ff @(posedge stage_clk[LAST]) begin
    entry_q[ENT_U_LSB +: UV_W] <= UV_W'(x_scaled);
    entry_q[ENT_V_LSB +: UV_W] <= UV_W'(y_scaled);
    entry_q[ENT_LAYER_LSB +: 4] <= meta_q[14][3:0];
    entry_q[ENT_ID_LSB +: ID_W] <= meta_q[14][4 +: ID_W];
    drop_q <= inner_q[14] || !u_ok || !v_ok || !bin_ok;
    hit_q <= meta_q[14][LHIT_HIT - LHIT_LAYER_LSB];
    close_q <= meta_q[14][LHIT_CLOSE - LHIT_LAYER_LSB];
    bin_15_q <= bin;
  end

  assign out_valid = valid[LAST];
  assign out_hit = hit_q;
  assign out_close = close_q;
  assign out_drop = drop_q;
  assign out_bin = bin_15_q;
  assign out_entry = entry_q;

endmodule
