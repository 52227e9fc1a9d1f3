module hf_regfile
  import hf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // four-phase crossing from the bridge
  input  logic                   req,
  input  logic [9:0]             req_addr,
  input  logic                   req_write,
  input  logic [25:0]            req_wdata,
  output logic                   ack,
  output logic [31:0]            ack_rdata,
  output logic                   ack_err,

  // configuration of the top
  output logic                   enable,
  output logic [10:0]            out_lat,
  output logic [15:0]            lane_timeout,
  output logic [4:0]             ovl_win,
  output logic [7:0]             tol_ang,
  output logic [7:0]             tol_d,
  output logic [5:0]             slope,
  output logic [N_COL-1:0][10:0] col_angle,

  // configuration of the engines
  output logic                   cfg_we,
  output logic [CFG_AW-1:0]      cfg_addr,
  output logic [CFG_DW-1:0]      cfg_wdata,

  // events
  input  logic [1:0]             ev_hits,
  input  logic                   ev_slice,
  input  logic [N_ENG-1:0]       ev_range_drop,
  input  logic [N_ENG-1:0]       ev_bin_full,
  input  logic                   ev_seg,
  input  logic [N_ENG-1:0]       ev_seg_drop_engine,
  input  logic                   ev_seg_drop_list,
  input  logic                   ev_chain_ovf,
  input  logic                   ev_late,
  input  logic                   ev_timeout,
  input  logic                   ev_short,
  input  logic [2:0]             ev_stale,
  input  logic                   ev_track,
  input  logic                   busy_west,
  input  logic                   busy_east
);

  // reset values, set for the chamber
  localparam logic [4:0]  OVL_RESET = 5'd19;
  localparam logic [21:0] CHAIN_TOL_RESET = {6'd22, 8'd112, 8'd32};
  localparam logic [15:0] D_OFF_RESET = 16'd531;
  localparam logic [3:0]  D_SHIFT_RESET = 4'd13;
  localparam logic [3:0][COEF_W-1:0] COEF_C_RESET = {10'sd36, 10'sd55, 10'sd36, 10'sd55};
  localparam logic [3:0][COEF_W-1:0] COEF_S_RESET = {-10'sd510, -10'sd508, 10'sd510, 10'sd508};
  localparam logic [3:0][10:0] ANGLE_RESET = {-11'sd428, -11'sd417, 11'sd428, 11'sd417};

  // request; after a core reset it is acted on only once it has been seen low
  logic req_seen;
  logic req_low_seen;
  logic access;

  hf_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_seen)
  );

  assign access = req_seen && !ack && req_low_seen;

  // the synchroniser shows its reset value for two edges after a reset, which
  // is not a sample of the request, so the request counts as seen low only
  // once both stages hold samples
  logic [1:0] samples;
  logic       sampled;

  assign sampled = (samples == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else if (!sampled) begin
      samples <= samples + 2'd1;
    end
  end

  // decode
  logic [9:0] word;
  logic       is_ctrl;
  logic       is_status;
  logic       is_id;
  logic       is_out_lat;
  logic       is_timeout;
  logic       is_ovl;
  logic       is_tol;
  logic       is_d_off;
  logic       is_d_shift;
  logic       is_miss_max;
  logic       is_miss_half;
  logic       is_col_cs;
  logic       is_col_ang;
  logic       is_counter;
  logic       is_config;
  logic       mapped;
  logic       read_only;
  logic [2:0] column;
  logic [3:0] counter_index;
  logic       busy;
  logic       refused;
  logic       config_write;

  assign word = req_addr;
  assign is_ctrl = (word == 10'(REG_CTRL >> 2));
  assign is_status = (word == 10'(REG_STATUS >> 2));
  assign is_id = (word == 10'(REG_ID >> 2));
  assign is_out_lat = (word == 10'(REG_OUT_LAT >> 2));
  assign is_timeout = (word == 10'(REG_LANE_TIMEOUT >> 2));
  assign is_ovl = (word == 10'(REG_OVL_WIN >> 2));
  assign is_tol = (word == 10'(REG_CHAIN_TOL >> 2));
  assign is_d_off = (word == 10'(REG_D_OFF >> 2));
  assign is_d_shift = (word == 10'(REG_D_SHIFT >> 2));
  assign is_miss_max = (word == 10'(REG_MISS_MAX >> 2));
  assign is_miss_half = (word == 10'(REG_MISS_HALF >> 2));
  assign column = word[3:1];
  assign is_col_cs = (word[9:4] == 6'(REG_COL_BASE >> 6)) && !word[0] && (int'(column) < N_COL);
  assign is_col_ang = (word[9:4] == 6'(REG_COL_BASE >> 6)) && word[0] && (int'(column) < N_COL);
  assign counter_index = word[3:0];
  assign is_counter = (word[9:4] == 6'(REG_CNT_BASE >> 6)) && (int'(counter_index) < N_COUNTERS);
  assign is_config = is_out_lat || is_timeout || is_ovl || is_tol || is_d_off || is_d_shift ||
                     is_miss_max || is_miss_half || is_col_cs || is_col_ang;
  assign mapped = is_ctrl || is_status || is_id || is_config || is_counter;
  assign read_only = is_status || is_id || is_counter;
  assign refused = !mapped || (req_write && read_only) || (req_write && is_config && (enable || busy));
  assign config_write = access && req_write && is_config && !refused;

  // control
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      clear <= 1'b0;
    end else begin
      if (access && req_write && is_ctrl) begin
        enable <= req_wdata[0];
      end
      clear <= access && req_write && is_ctrl && req_wdata[1];
    end
  end

  // configuration registers, each behind its own clock gate
  logic [10:0] out_lat_q;
  logic [15:0] timeout_q;
  logic [4:0]  ovl_q;
  logic [21:0] tol_q;
  logic [15:0] d_off_q;
  logic [3:0]  d_shift_q;
  logic [4:0]  miss_max_q;
  logic [3:0]  miss_half_q;
  logic [N_COL-1:0][COEF_W-1:0] coef_c;
  logic [N_COL-1:0][COEF_W-1:0] coef_s;
  logic [N_COL-1:0][10:0]       angle_q;

  logic [7:0]  config_enable;
  logic [7:0]  config_clk;

  assign config_enable[0] = config_write && is_out_lat;
  assign config_enable[1] = config_write && is_timeout;
  assign config_enable[2] = config_write && is_ovl;
  assign config_enable[3] = config_write && is_tol;
  assign config_enable[4] = config_write && is_d_off;
  assign config_enable[5] = config_write && is_d_shift;
  assign config_enable[6] = config_write && is_miss_max;
  assign config_enable[7] = config_write && is_miss_half;

  // gates are also open during reset, so that a reset without a falling
  // edge, as at the start of a simulation, still loads the reset values
  for (genvar r = 0; r < 8; r++) begin : g_config_gate
    hf_clock_gate u_gate (
      .clk(clk),
      .enable(config_enable[r] || !rst_n),
      .scan_en(scan_en),
      .gclk(config_clk[r])
    );
  end

  always_ff @(posedge config_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      out_lat_q <= 11'(OUT_LAT_RESET);
    end else begin
      out_lat_q <= req_wdata[10:0];
    end
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      timeout_q <= 16'(LANE_TIMEOUT_RESET);
    end else begin
      timeout_q <= req_wdata[15:0];
    end
  end

  // a window above the largest is stored as the largest
  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      ovl_q <= OVL_RESET;
    end else begin
      ovl_q <= (req_wdata[4:0] > 5'(OVL_MAX)) ? 5'(OVL_MAX) : req_wdata[4:0];
    end
  end

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      tol_q <= CHAIN_TOL_RESET;
    end else begin
      tol_q <= req_wdata[21:0];
    end
  end

  always_ff @(posedge config_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      d_off_q <= D_OFF_RESET;
    end else begin
      d_off_q <= req_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      d_shift_q <= D_SHIFT_RESET;
    end else begin
      d_shift_q <= req_wdata[3:0];
    end
  end

  always_ff @(posedge config_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      miss_max_q <= 5'(MISS_MAX_RESET);
    end else begin
      miss_max_q <= req_wdata[4:0];
    end
  end

  always_ff @(posedge config_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      miss_half_q <= 4'(MISS_HALF_RESET);
    end else begin
      miss_half_q <= req_wdata[3:0];
    end
  end

  for (genvar k = 0; k < N_COL; k++) begin : g_column
    logic              cs_clk;
    logic              ang_clk;
    logic [COEF_W-1:0] c_reg;
    logic [COEF_W-1:0] s_reg;
    logic [10:0]       angle_reg;

    hf_clock_gate u_cs_gate (
      .clk(clk),
      .enable((config_write && is_col_cs && column == 3'(k)) || !rst_n),
      .scan_en(scan_en),
      .gclk(cs_clk)
    );

    hf_clock_gate u_ang_gate (
      .clk(clk),
      .enable((config_write && is_col_ang && column == 3'(k)) || !rst_n),
      .scan_en(scan_en),
      .gclk(ang_clk)
    );

    always_ff @(posedge cs_clk or negedge rst_n) begin
      if (!rst_n) begin
        c_reg <= COEF_C_RESET[k];
        s_reg <= COEF_S_RESET[k];
      end else begin
        c_reg <= req_wdata[9:0];
        s_reg <= req_wdata[25:16];
      end
    end

    always_ff @(posedge ang_clk or negedge rst_n) begin
      if (!rst_n) begin
        angle_reg <= ANGLE_RESET[k];
      end else begin
        angle_reg <= req_wdata[10:0];
      end
    end

    assign coef_c[k] = c_reg;
    assign coef_s[k] = s_reg;
    assign angle_q[k] = angle_reg;
  end

  assign out_lat = out_lat_q;
  assign lane_timeout = timeout_q;
  assign ovl_win = ovl_q;
  assign tol_ang = tol_q[7:0];
  assign tol_d = tol_q[15:8];
  assign slope = tol_q[21:16];
  assign col_angle = angle_q;

  // engine configuration beats; a column write sends C_k, then S_k
  logic                s_pending;
  logic [CFG_AW-1:0]   s_addr;
  logic [CFG_DW-1:0]   s_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      s_pending <= 1'b0;
      s_addr <= '0;
      s_data <= '0;
    end else begin
      s_pending <= 1'b0;
      cfg_we <= 1'b0;
      if (config_write && is_col_cs) begin
        cfg_we <= 1'b1;
        cfg_addr <= CFG_AW'(CFG_C0) + CFG_AW'(column);
        cfg_wdata <= {{(CFG_DW-COEF_W){1'b0}}, req_wdata[9:0]};
        s_pending <= 1'b1;
        s_addr <= CFG_AW'(CFG_S0) + CFG_AW'(column);
        s_data <= {{(CFG_DW-COEF_W){1'b0}}, req_wdata[25:16]};
      end else if (config_write && is_d_off) begin
        cfg_we <= 1'b1;
        cfg_addr <= CFG_AW'(CFG_D_OFF);
        cfg_wdata <= req_wdata[15:0];
      end else if (config_write && is_d_shift) begin
        cfg_we <= 1'b1;
        cfg_addr <= CFG_AW'(CFG_D_SHIFT);
        cfg_wdata <= {12'd0, req_wdata[3:0]};
      end else if (config_write && is_miss_max) begin
        cfg_we <= 1'b1;
        cfg_addr <= CFG_AW'(CFG_MISS_MAX);
        cfg_wdata <= {11'd0, req_wdata[4:0]};
      end else if (config_write && is_miss_half) begin
        cfg_we <= 1'b1;
        cfg_addr <= CFG_AW'(CFG_MISS_HALF);
        cfg_wdata <= {12'd0, req_wdata[3:0]};
      end else if (s_pending) begin
        cfg_we <= 1'b1;
        cfg_addr <= s_addr;
        cfg_wdata <= s_data;
      end
    end
  end

  // counters
  logic [15:0][31:0] counter;
  logic [2:0] range_sum;
  logic [2:0] bin_sum;
  logic [2:0] seg_drop_sum;

  assign range_sum = 3'($countones(ev_range_drop));
  assign bin_sum = 3'($countones(ev_bin_full));
  assign seg_drop_sum = 3'($countones(ev_seg_drop_engine)) + {2'd0, ev_seg_drop_list};

  hf_counter #(.INC_W(2)) u_cnt_hits (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_hits), .value(counter[0]));
  hf_counter #(.INC_W(1)) u_cnt_slices (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_slice), .value(counter[1]));
  hf_counter #(.INC_W(3)) u_cnt_range (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(range_sum), .value(counter[2]));
  hf_counter #(.INC_W(3)) u_cnt_bin_full (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(bin_sum), .value(counter[3]));
  hf_counter #(.INC_W(1)) u_cnt_seg (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_seg), .value(counter[4]));
  hf_counter #(.INC_W(3)) u_cnt_seg_drop (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(seg_drop_sum), .value(counter[5]));
  hf_counter #(.INC_W(1)) u_cnt_chain_ovf (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_chain_ovf), .value(counter[6]));
  hf_counter #(.INC_W(1)) u_cnt_late (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_late), .value(counter[7]));
  hf_counter #(.INC_W(1)) u_cnt_timeout (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_timeout), .value(counter[8]));
  hf_counter #(.INC_W(1)) u_cnt_short (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_short), .value(counter[9]));
  hf_counter #(.INC_W(3)) u_cnt_stale (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_stale), .value(counter[10]));
  hf_counter #(.INC_W(1)) u_cnt_tracks (.clk(clk), .rst_n(rst_n), .clear(clear), .inc(ev_track), .value(counter[11]));

  // counter addresses above the last read as unmapped
  assign counter[15:N_COUNTERS] = '0;

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_west || busy_east;
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_ctrl) begin
      read_data[0] = enable;
    end else if (is_status) begin
      read_data[1:0] = {busy, enable};
    end else if (is_id) begin
      read_data = {ID_CODE, 8'd0, 8'(N_COL)};
    end else if (is_out_lat) begin
      read_data[10:0] = out_lat_q;
    end else if (is_timeout) begin
      read_data[15:0] = timeout_q;
    end else if (is_ovl) begin
      read_data[4:0] = ovl_q;
    end else if (is_tol) begin
      read_data[21:0] = tol_q;
    end else if (is_d_off) begin
      read_data[15:0] = d_off_q;
    end else if (is_d_shift) begin
      read_data[3:0] = d_shift_q;
    end else if (is_miss_max) begin
      read_data[4:0] = miss_max_q;
    end else if (is_miss_half) begin
      read_data[3:0] = miss_half_q;
    end else if (is_col_cs) begin
      read_data[9:0] = coef_c[column[$clog2(N_COL)-1:0]];
      read_data[25:16] = coef_s[column[$clog2(N_COL)-1:0]];
    end else if (is_col_ang) begin
      read_data[10:0] = angle_q[column[$clog2(N_COL)-1:0]];
    end else if (is_counter) begin
      read_data = counter[counter_index];
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_low_seen <= 1'b0;
      ack <= 1'b0;
      ack_rdata <= '0;
      ack_err <= 1'b0;
    end else begin
      if (sampled && !req_seen) begin
        req_low_seen <= 1'b1;
      end
      if (access) begin
        ack <= 1'b1;
        ack_err <= refused;
        ack_rdata <= (req_write || refused) ? 32'd0 : read_data;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
