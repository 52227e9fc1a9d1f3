module hf_chain
  import hf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // closed list from the collector
  input  logic                         list_valid,
  input  logic                         list_mem,
  input  logic [N_ENG-1:0][6:0]        list_count,
  input  logic                         list_seg_drop,
  input  logic                         list_bin_full,
  input  logic [3:0]                   list_seq,
  output logic                         list_take,
  output logic [1:0]                   mem_release,

  // segment memory reads
  output logic                         rd_req,
  output logic                         rd_mem,
  output logic [7:0]                   rd_addr,
  input  logic [1:0][SMEM_W-1:0]       sm_dout,

  // configuration
  input  logic [N_COL-1:0][10:0]       col_angle,
  input  logic [7:0]                   tol_ang,
  input  logic [7:0]                   tol_d,
  input  logic [5:0]                   slope,

  // copy into the frame buffer
  output logic                         copy_req,
  input  logic                         copy_ready,
  output logic [N_CHAINS-1:0][25:0]    tracks,
  output logic [4:0]                   n_tracks,
  output logic                         copy_seg_drop,
  output logic                         copy_chain_ovf,
  output logic                         copy_bin_full,
  output logic [3:0]                   copy_seq,

  // events
  output logic                         stat_ovf,
  output logic                         busy
);

  typedef enum logic [1:0] {
    CH_IDLE,
    CH_READ,
    CH_FINISH
  } chain_state_t;

  chain_state_t          state;
  logic [N_ENG-1:0][6:0] count;
  logic [1:0]            engine;
  logic [5:0]            index;
  logic                  released;

  // next engine with segments after a given one
  function automatic logic [2:0] next_engine(input logic [N_ENG-1:0][6:0] counts, input int after);
    logic [2:0] found;
    found = 3'b100;
    for (int e = N_ENG - 1; e >= 0; e--) begin
      if (e > after && counts[e] != 7'd0) begin
        found = 3'(e);
      end
    end
    return found;
  endfunction

  logic [2:0] first_engine;
  logic [2:0] following_engine;
  logic       last_of_engine;
  logic       copy;

  assign first_engine = next_engine(list_count, -1);
  assign following_engine = next_engine(count, int'(engine));
  assign last_of_engine = ({1'b0, index} + 7'd1 == count[engine]);
  assign rd_req = (state == CH_READ);
  assign rd_addr = {engine, index};
  assign list_take = (state == CH_IDLE) && list_valid;
  assign copy = copy_req && copy_ready;

  // read pipeline: macro register, macro edge, capture
  logic read_sent;
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CH_IDLE;
      count <= '0;
      engine <= '0;
      index <= '0;
      released <= 1'b0;
      rd_mem <= 1'b0;
      copy_seg_drop <= 1'b0;
      copy_bin_full <= 1'b0;
      copy_seq <= '0;
    end else begin
      case (state)
        CH_IDLE: begin
          if (list_valid) begin
            count <= list_count;
            rd_mem <= list_mem;
            copy_seg_drop <= list_seg_drop;
            copy_bin_full <= list_bin_full;
            copy_seq <= list_seq;
            engine <= first_engine[1:0];
            index <= '0;
            released <= 1'b0;
            state <= first_engine[2] ? CH_FINISH : CH_READ;
          end
        end
        CH_READ: begin
          if (!last_of_engine) begin
            index <= index + 6'd1;
          end else if (!following_engine[2]) begin
            engine <= following_engine[1:0];
            index <= '0;
          end else begin
            state <= CH_FINISH;
          end
        end
        default: begin
          if (mem_release != 2'b00) begin
            released <= 1'b1;
          end
          if (copy) begin
            state <= CH_IDLE;
          end
        end
      endcase
    end
  end

  logic       capture_valid;
  logic [1:0] engine_cap;
  logic [12:0] segment_cap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_done <= 1'b0;
      capture_valid <= 1'b0;
      engine_cap <= '0;
      segment_cap <= '0;
    end else begin
      read_sent <= rd_req;
      read_done <= read_sent;
      capture_valid <= read_done;
      engine_cap <= sm_dout[rd_mem][SMEM_ENG_LSB +: 2];
      segment_cap <= sm_dout[rd_mem][12:0];
    end
  end

  // the macro is free once its last read has been captured
  assign mem_release[0] = (state == CH_FINISH) && !released && !read_sent && !read_done && !rd_mem;
  assign mem_release[1] = (state == CH_FINISH) && !released && !read_sent && !read_done && rd_mem;

  // global angle stage
  logic               angle_valid;
  logic [10:0]        angle_global;
  logic               angle_bend;
  logic [2:0]         angle_dbin;
  logic [1:0]         angle_engine;
  logic [2:0]         column;
  logic [10:0]        angle_code;
  logic signed [12:0] angle_sum;
  logic [10:0]        angle_wrapped;

  assign column = segment_cap[SEG_COL_LSB +: 3];
  assign angle_code = (int'(column) < N_COL) ? col_angle[column[$clog2(N_COL)-1:0]] : 11'd0;
  assign angle_sum = 13'(448 * int'(engine_cap)) + 13'({segment_cap[SEG_BIN_LSB +: 7], 2'b00}) +
                     {{2{angle_code[10]}}, angle_code} - 13'd30;

  always_comb begin
    if (angle_sum < 0) begin
      angle_wrapped = 11'(angle_sum + 13'sd1792);
    end else if (angle_sum >= 13'sd1792) begin
      angle_wrapped = 11'(angle_sum - 13'sd1792);
    end else begin
      angle_wrapped = 11'(angle_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
      angle_global <= '0;
      angle_bend <= 1'b0;
      angle_dbin <= '0;
      angle_engine <= '0;
    end else begin
      angle_valid <= capture_valid;
      angle_global <= angle_wrapped;
      angle_bend <= angle_code[10];
      angle_dbin <= segment_cap[SEG_DBIN_LSB +: 3];
      angle_engine <= engine_cap;
    end
  end

  // Product stage. The d-bin difference and the slope term are compared as
  // one level, SLOPE * G + c * 64 * j. The segment's second frame is its level
  // moved by a turn, SLOPE * 1792, for an entry on the other side of G = 0.
  // The move is up for G below 1024 and down above, which is exact because
  // the angle window only runs across 0 for G below 256 or above 1535. The
  // product gets a cycle of its own and the sums follow in the next.
  logic             product_valid;
  logic [10:0]      product_angle;
  logic             product_bend;
  logic [2:0]       product_dbin;
  logic [1:0]       product_engine;
  logic [15:0]      product;
  logic [9:0]       product_mid;
  logic [1:0][15:0] product_low;
  logic [1:0][15:0] product_high;
  logic [10:0]      product_angle_low;
  logic [10:0]      product_angle_high;
  logic             product_angle_wrap;
  logic [15:0]      dbin_term;
  logic [15:0]      turn_term;
  logic [11:0]      angle_down;
  logic [11:0]      angle_up;
  logic             angle_up_over;

  assign dbin_term = angle_bend ? -{7'd0, angle_dbin, 6'd0} : {7'd0, angle_dbin, 6'd0};
  assign turn_term = angle_global[10] ? -16'(1792 * int'(slope)) : 16'(1792 * int'(slope));

  // angle window, each end taken modulo a turn
  assign angle_down = {1'b0, angle_global} - {4'd0, tol_ang};
  assign angle_up = {1'b0, angle_global} + {4'd0, tol_ang};
  assign angle_up_over = (angle_up >= 12'd1792);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_angle <= '0;
      product_bend <= 1'b0;
      product_dbin <= '0;
      product_engine <= '0;
      product <= '0;
      product_mid <= '0;
      product_low <= '0;
      product_high <= '0;
      product_angle_low <= '0;
      product_angle_high <= '0;
      product_angle_wrap <= 1'b0;
    end else begin
      product_valid <= angle_valid;
      product_angle <= angle_global;
      product_bend <= angle_bend;
      product_dbin <= angle_dbin;
      product_engine <= angle_engine;
      product <= 16'(angle_global * slope);
      product_mid <= dbin_term[9:0];
      product_low[0] <= dbin_term - {8'd0, tol_d};
      product_high[0] <= dbin_term + {8'd0, tol_d};
      product_low[1] <= dbin_term - {8'd0, tol_d} + turn_term;
      product_high[1] <= dbin_term + {8'd0, tol_d} + turn_term;
      product_angle_low <= angle_down[11] ? 11'(angle_down + 12'd1792) : angle_down[10:0];
      product_angle_high <= angle_up_over ? 11'(angle_up - 12'd1792) : angle_up[10:0];
      product_angle_wrap <= angle_down[11] || angle_up_over;
    end
  end

  // Level stage. Wherever the angle test passes, the level difference lies
  // within 448 + 63 * 255 = 16513, so levels are kept modulo 2^15 and each
  // window is a range on that circle. Both ends are summed modulo 2^16 from
  // the same product, so bit 15 differs between them exactly when the window
  // runs across 0 modulo 2^15.
  logic             seg_valid;
  logic [10:0]      seg_angle;
  logic             seg_bend;
  logic [2:0]       seg_dbin;
  logic [1:0]       seg_engine;
  logic [14:0]      seg_level;
  logic [10:0]      seg_angle_low;
  logic [10:0]      seg_angle_high;
  logic             seg_angle_wrap;
  logic             seg_side;
  logic [1:0][14:0] seg_level_low;
  logic [1:0][14:0] seg_level_high;
  logic [1:0]       seg_level_wrap;
  logic [1:0][15:0] level_low_sum;
  logic [1:0][15:0] level_high_sum;

  for (genvar f = 0; f < 2; f++) begin : g_frame
    assign level_low_sum[f] = product + product_low[f];
    assign level_high_sum[f] = product + product_high[f];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_angle <= '0;
      seg_bend <= 1'b0;
      seg_dbin <= '0;
      seg_engine <= '0;
      seg_level <= '0;
      seg_angle_low <= '0;
      seg_angle_high <= '0;
      seg_angle_wrap <= 1'b0;
      seg_side <= 1'b0;
      seg_level_low <= '0;
      seg_level_high <= '0;
      seg_level_wrap <= '0;
    end else begin
      seg_valid <= product_valid;
      seg_angle <= product_angle;
      seg_bend <= product_bend;
      seg_dbin <= product_dbin;
      seg_engine <= product_engine;
      seg_level <= 15'(product + {{6{product_mid[9]}}, product_mid});
      seg_angle_low <= product_angle_low;
      seg_angle_high <= product_angle_high;
      seg_angle_wrap <= product_angle_wrap;
      seg_side <= product_angle[10];
      for (int f = 0; f < 2; f++) begin
        seg_level_low[f] <= level_low_sum[f][14:0];
        seg_level_high[f] <= level_high_sum[f][14:0];
        seg_level_wrap[f] <= level_low_sum[f][15] ^ level_high_sum[f][15];
      end
    end
  end

  // chain table
  logic [N_CHAINS-1:0]       chain_valid;
  logic [N_CHAINS-1:0][10:0] chain_angle;
  logic [N_CHAINS-1:0][2:0]  chain_dbin;
  logic [N_CHAINS-1:0]       chain_bend;
  logic [N_CHAINS-1:0][14:0] chain_level;
  logic [N_CHAINS-1:0][4:0]  chain_count;
  logic [N_CHAINS-1:0][3:0]  chain_emask;
  logic [N_CHAINS-1:0][1:0]  chain_engine;
  logic [4:0]                n_open;
  logic                      chain_ovf;

  // magnitude compare
  function automatic logic greater(input logic [14:0] a, input logic [14:0] b);
    logic [15:0] above;
    logic [15:0] equal;
    above = {1'b0, a & ~b};
    equal = {1'b1, ~(a ^ b)};
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < 16; k += 2 << level) begin
        above[k] = above[k + (1 << level)] || (equal[k + (1 << level)] && above[k]);
        equal[k] = equal[k + (1 << level)] && equal[k];
      end
    end
    return above[0];
  endfunction

  // A value lies in a range on a circle when both end tests hold, or, for a
  // range across 0, one of them. Neither test can fail in the first case, nor
  // both hold in the second, so the check is a parity. With the angle range
  // across G = 0, an entry on the far side of 0 is compared in the second
  // frame.
  function automatic logic near(input logic bend, input logic [10:0] angle_low,
                                input logic [10:0] angle_high, input logic angle_wrap, input logic side,
                                input logic [1:0][14:0] level_low, input logic [1:0][14:0] level_high,
                                input logic [1:0] level_wrap, input logic [10:0] entry_angle,
                                input logic entry_bend, input logic [14:0] entry_level);
    logic       angle_above;
    logic       angle_below;
    logic       angle_in;
    logic       across;
    logic [1:0] level_in;
    angle_above = !greater({4'd0, angle_low}, {4'd0, entry_angle});
    angle_below = !greater({4'd0, entry_angle}, {4'd0, angle_high});
    angle_in = angle_above ^ angle_below ^ !angle_wrap;
    across = angle_wrap && (angle_above ^ side);
    for (int f = 0; f < 2; f++) begin
      level_in[f] = !greater(level_low[f], entry_level) ^ !greater(entry_level, level_high[f]) ^
                    !level_wrap[f];
    end
    return (bend == entry_bend) && angle_in && level_in[across];
  endfunction

  // The compare against the table takes a cycle of its own, one segment
  // ahead of the update. The one entry that the update opens meanwhile is
  // covered by comparing the two segments with each other, so the one-cycle
  // loop is left with the priority choice and the update.
  logic [N_CHAINS-1:0] match_table;
  logic                match_last;
  logic                upd_valid;
  logic [10:0]         upd_angle;
  logic                upd_bend;
  logic [2:0]          upd_dbin;
  logic [1:0]          upd_engine;
  logic [14:0]         upd_level;
  logic [N_CHAINS-1:0] upd_match;
  logic                upd_near_last;
  logic [N_CHAINS-1:0] opened_last;

  for (genvar i = 0; i < N_CHAINS; i++) begin : g_compare
    assign match_table[i] = chain_valid[i] &&
                            near(seg_bend, seg_angle_low, seg_angle_high, seg_angle_wrap, seg_side,
                                 seg_level_low, seg_level_high, seg_level_wrap,
                                 chain_angle[i], chain_bend[i], chain_level[i]);
  end

  assign match_last = near(seg_bend, seg_angle_low, seg_angle_high, seg_angle_wrap, seg_side,
                           seg_level_low, seg_level_high, seg_level_wrap, upd_angle, upd_bend, upd_level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_angle <= '0;
      upd_bend <= 1'b0;
      upd_dbin <= '0;
      upd_engine <= '0;
      upd_level <= '0;
      upd_match <= '0;
      upd_near_last <= 1'b0;
    end else begin
      upd_valid <= seg_valid;
      upd_angle <= seg_angle;
      upd_bend <= seg_bend;
      upd_dbin <= seg_dbin;
      upd_engine <= seg_engine;
      upd_level <= seg_level;
      upd_match <= match_table;
      upd_near_last <= match_last;
    end
  end
  // compare and update
  logic [N_CHAINS-1:0] match;
  logic [N_CHAINS-1:0] join_onehot;
  logic [N_CHAINS-1:0] open_onehot;
  logic                any_match;
  logic                open_any;
  logic                overflow;
  logic [3:0]          engine_bit;

  assign match = upd_match | (upd_near_last ? opened_last : '0);
  assign join_onehot = match & (~match + 1'b1);
  assign any_match = (match != '0);
  assign open_any = upd_valid && !any_match && !n_open[4];
  assign overflow = upd_valid && !any_match && n_open[4];
  assign engine_bit = 4'b0001 << upd_engine;
  assign open_onehot = open_any ? (N_CHAINS'(1) << n_open[3:0]) : '0;

  for (genvar i = 0; i < N_CHAINS; i++) begin : g_entry
    logic open_here;
    logic join_here;
    logic fields_clk;
    logic state_clk;

    assign open_here = open_onehot[i];
    assign join_here = upd_valid && join_onehot[i];

    hf_clock_gate u_fields_gate (
      .clk(clk),
      .enable(open_here),
      .scan_en(scan_en),
      .gclk(fields_clk)
    );

    // also open during reset, so that the valid bits clear without a reset edge
    hf_clock_gate u_state_gate (
      .clk(clk),
      .enable(open_here || join_here || copy || !rst_n),
      .scan_en(scan_en),
      .gclk(state_clk)
    );

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_angle[i] <= '0;
        chain_dbin[i] <= '0;
        chain_bend[i] <= 1'b0;
        chain_level[i] <= '0;
        chain_engine[i] <= '0;
      end else begin
        chain_angle[i] <= upd_angle;
        chain_dbin[i] <= upd_dbin;
        chain_bend[i] <= upd_bend;
        chain_level[i] <= upd_level;
        chain_engine[i] <= upd_engine;
      end
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_valid[i] <= 1'b0;
        chain_count[i] <= '0;
        chain_emask[i] <= '0;
      end else begin
        chain_valid[i] <= !copy;
        if (open_here) begin
          chain_count[i] <= 5'd1;
          chain_emask[i] <= engine_bit;
        end else begin
          chain_count[i] <= (chain_count[i] == 5'd31) ? chain_count[i] : chain_count[i] + 5'd1;
          chain_emask[i] <= chain_emask[i] | engine_bit;
        end
      end
    end

    assign tracks[i] = {chain_engine[i], chain_bend[i], chain_count[i], chain_emask[i],
                        chain_dbin[i], chain_angle[i]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_open <= '0;
      chain_ovf <= 1'b0;
      opened_last <= '0;
      stat_ovf <= 1'b0;
    end else begin
      if (copy) begin
        n_open <= '0;
        chain_ovf <= 1'b0;
      end else begin
        n_open <= n_open + {4'd0, open_any};
        chain_ovf <= chain_ovf || overflow;
      end
      opened_last <= open_onehot;
      stat_ovf <= overflow;
    end
  end

  assign copy_req = (state == CH_FINISH) && released && !capture_valid && !angle_valid && !product_valid &&
                    !seg_valid && !upd_valid;
  assign n_tracks = n_open;
  assign copy_chain_ovf = chain_ovf;
  assign busy = (state != CH_IDLE);

endmodule
