package hf_model_pkg;

  import hf_pkg::*;

  // configuration as the engines and the top see it
  typedef struct {
    int c[N_COL];
    int s[N_COL];
    int d_off;
    int d_shift;
    int miss_max;
    int miss_half;
  } hf_engine_cfg_t;

  typedef struct {
    hf_engine_cfg_t eng;
    int angle[N_COL];
    int ovl_win;
    int tol_ang;
    int tol_d;
    int slope;
    int out_lat;
    int lane_timeout;
  } hf_config_t;

  // recommended setting for the chamber, which is also the reset setting
  localparam int RESET_COLUMNS = 4;
  localparam int RESET_C[RESET_COLUMNS] = '{55, 36, 55, 36};
  localparam int RESET_S[RESET_COLUMNS] = '{508, 510, -508, -510};
  localparam int RESET_COL_ANG[RESET_COLUMNS] = '{417, 428, -417, -428};
  localparam int RESET_D_OFF = 531;
  localparam int RESET_D_SHIFT = 13;
  localparam int RESET_OVL_WIN = 19;
  localparam int RESET_TOL_ANG = 32;
  localparam int RESET_TOL_D = 112;
  localparam int RESET_SLOPE = 22;

  // a window holds its own bin and this many on each side
  localparam int WINDOW_HALF = 3;

  function automatic hf_engine_cfg_t hf_engine_cfg_reset();
    hf_engine_cfg_t cfg;
    for (int k = 0; k < N_COL; k++) begin
      cfg.c[k] = (k < RESET_COLUMNS) ? RESET_C[k] : 0;
      cfg.s[k] = (k < RESET_COLUMNS) ? RESET_S[k] : 0;
    end
    cfg.d_off = RESET_D_OFF;
    cfg.d_shift = RESET_D_SHIFT;
    cfg.miss_max = MISS_MAX_RESET;
    cfg.miss_half = MISS_HALF_RESET;
    return cfg;
  endfunction

  function automatic hf_config_t hf_config_reset();
    hf_config_t cfg;
    cfg.eng = hf_engine_cfg_reset();
    for (int k = 0; k < N_COL; k++)
      cfg.angle[k] = (k < RESET_COLUMNS) ? RESET_COL_ANG[k] : 0;
    cfg.ovl_win = RESET_OVL_WIN;
    cfg.tol_ang = RESET_TOL_ANG;
    cfg.tol_d = RESET_TOL_D;
    cfg.slope = RESET_SLOPE;
    cfg.out_lat = OUT_LAT_RESET;
    cfg.lane_timeout = LANE_TIMEOUT_RESET;
    return cfg;
  endfunction

  // sign extension of a field
  function automatic int hf_sext(longint value, int width);
    longint mask;
    mask = (longint'(1) << width) - 1;
    value = value & mask;
    if (value[width-1])
      value = value - (longint'(1) << width);
    return int'(value);
  endfunction

  function automatic int hf_popcount(int value, int width);
    int n;
    n = 0;
    for (int i = 0; i < width; i++)
      if (value[i])
        n++;
    return n;
  endfunction

  // hit word fields
  typedef struct {
    int x;
    int y;
    int layer;
    int tag;
    bit marker;
  } hf_word_t;

  function automatic hf_word_t hf_unpack_word(logic [HIT_W-1:0] data);
    hf_word_t word;
    word.x = hf_sext(longint'(data[HIT_X_LSB +: 16]), 16);
    word.y = hf_sext(longint'(data[HIT_Y_LSB +: 16]), 16);
    word.layer = int'(data[HIT_LAYER_LSB +: 4]);
    word.tag = int'(data[HIT_TAG_LSB +: TAG_W]);
    word.marker = data[HIT_MARKER];
    return word;
  endfunction

  function automatic logic [HIT_W-1:0] hf_hit_word(int x, int y, int layer, int tag);
    logic [HIT_W-1:0] data;
    data = '0;
    data[HIT_X_LSB +: 16] = x[15:0];
    data[HIT_Y_LSB +: 16] = y[15:0];
    data[HIT_LAYER_LSB +: 4] = layer[3:0];
    data[HIT_TAG_LSB +: TAG_W] = tag[TAG_W-1:0];
    return data;
  endfunction

  function automatic logic [HIT_W-1:0] hf_marker_word(int tag);
    logic [HIT_W-1:0] data;
    data = '0;
    data[HIT_TAG_LSB +: TAG_W] = tag[TAG_W-1:0];
    data[HIT_MARKER] = 1'b1;
    return data;
  endfunction

  // slice tags modulo 2048: a is newer than b when (a - b) mod 2048 is 1 to
  // 1023. Tags 1024 apart are each older than the other; where the block
  // chooses between two lanes, lane 1's tag wins only when lane 0's is newer.
  function automatic bit hf_tag_newer(int a, int b);
    int d;
    d = (a - b) & ((1 << TAG_W) - 1);
    return d >= 1 && d < (1 << (TAG_W - 1));
  endfunction

  function automatic bit hf_tag_older(int a, int b);
    return ((a ^ b) & ((1 << TAG_W) - 1)) != 0 && !hf_tag_newer(a, b);
  endfunction

  // quadrant and rotation
  function automatic int hf_quadrant(int x, int y);
    if ((x > 0 && y >= 0) || (x == 0 && y == 0))
      return 0;
    if (x <= 0 && y > 0)
      return 1;
    if (x < 0 && y <= 0)
      return 2;
    return 3;
  endfunction

  function automatic void hf_rotate(input int engine, input int x, input int y,
                                    output int lx, output int ly);
    case (engine & 3)
      0: begin lx = x;  ly = y;  end
      1: begin lx = y;  ly = -x; end
      2: begin lx = -x; ly = -y; end
      default: begin lx = -y; ly = x; end
    endcase
  endfunction

  // engines that receive a hit, home engine first
  function automatic int hf_targets(int x, int y, int ovl_win);
    int home;
    int lx;
    int ly;
    int window;
    int mask;
    home = hf_quadrant(x, y);
    hf_rotate(home, x, y, lx, ly);
    window = (ovl_win > OVL_MAX) ? OVL_MAX : ovl_win;
    mask = 1 << home;
    if (ly < ((window * lx) >>> 8))
      mask |= 1 << ((home + 3) % 4);
    if (lx < ((window * ly) >>> 8))
      mask |= 1 << ((home + 1) % 4);
    return mask;
  endfunction

  function automatic int hf_hit_id(int lane, int index);
    return (lane << 11) | (index & 11'h7ff);
  endfunction

  function automatic logic [LHIT_W-1:0] hf_local_word(int lx, int ly, int layer, int id,
                                                     bit hit, bit close);
    logic [LHIT_W-1:0] data;
    data = '0;
    data[LHIT_X_LSB +: COORD_W] = lx[COORD_W-1:0];
    data[LHIT_Y_LSB +: COORD_W] = ly[COORD_W-1:0];
    data[LHIT_LAYER_LSB +: 4] = layer[3:0];
    data[LHIT_ID_LSB +: ID_W] = id[ID_W-1:0];
    data[LHIT_HIT] = hit;
    data[LHIT_CLOSE] = close;
    return data;
  endfunction

  // conformal map
  typedef struct {
    bit     ok;
    longint r2;
    int     e;
    longint m;
    longint q;
    longint u;
    longint v;
  } hf_map_t;

  function automatic longint hf_scale(longint product, int e);
    if (e <= 12)
      return product <<< (12 - e);
    return product >>> (e - 12);
  endfunction

  function automatic hf_map_t hf_map(int lx, int ly);
    hf_map_t r;
    r.ok = 1'b0;
    r.e = 0;
    r.m = 0;
    r.q = 0;
    r.u = 0;
    r.v = 0;
    r.r2 = longint'(lx) * longint'(lx) + longint'(ly) * longint'(ly);
    if (r.r2 == 0)
      return r;
    while ((r.r2 >> (r.e + 1)) != 0)
      r.e++;
    if (r.e <= 16)
      r.m = r.r2 << (16 - r.e);
    else
      r.m = r.r2 >> (r.e - 16);
    r.q = 64'd4294967295 / r.m;
    r.u = hf_scale(longint'(lx) * r.q, r.e);
    r.v = hf_scale(longint'(ly) * r.q, r.e);
    r.ok = (r.u >= -(64'sd1 << 16)) && (r.u <= (64'sd1 << 16) - 1) &&
           (r.v >= -(64'sd1 << 16)) && (r.v <= (64'sd1 << 16) - 1);
    return r;
  endfunction

  // azimuth thresholds and the bin-frame rotation, built from their
  // definitions at first use and checked against the listed thresholds
  localparam real BIN_WIDTH = 3.14159265358979323846 / 224.0;
  localparam int N_THRESHOLDS = 56;
  localparam int LISTED_THRESHOLD[1:N_THRESHOLDS] = '{
    57, 112, 166, 218, 269, 319, 368, 415, 462, 507, 552, 595, 638, 680, 721, 762, 801, 840, 879,
    917, 954, 990, 1027, 1062, 1097, 1132, 1166, 1200, 1234, 1267, 1299, 1332, 1364, 1396, 1427,
    1458, 1489, 1520, 1551, 1581, 1611, 1641, 1671, 1701, 1730, 1759, 1789, 1818, 1847, 1876, 1905,
    1933, 1962, 1991, 2020, 2048};

  bit hf_tables_built = 1'b0;
  int hf_threshold[1:N_THRESHOLDS];
  int hf_rot_c[N_BINS];
  int hf_rot_s[N_BINS];

  function automatic void hf_build_tables();
    real t;
    real angle;
    if (hf_tables_built)
      return;

    // T[56] is 45 degrees exactly
    for (int m = 1; m < N_THRESHOLDS; m++) begin
      t = $tan(m * BIN_WIDTH);
      hf_threshold[m] = int'($ceil(4096.0 * t / (1.0 + t)));
    end
    hf_threshold[N_THRESHOLDS] = 2048;
    for (int m = 1; m <= N_THRESHOLDS; m++)
      if (hf_threshold[m] != LISTED_THRESHOLD[m])
        $error("azimuth threshold T[%0d] is %0d by its definition and %0d in the list", m,
               hf_threshold[m], LISTED_THRESHOLD[m]);

    // a real cast to int rounds to the nearest
    for (int h = 0; h < N_BINS; h++) begin
      angle = (h - 8 + 0.5) * BIN_WIDTH;
      hf_rot_c[h] = int'(1023.0 * $cos(angle));
      hf_rot_s[h] = int'(1023.0 * $sin(angle));
    end
    hf_tables_built = 1'b1;
  endfunction

  function automatic int hf_bin_threshold(int m);
    hf_build_tables();
    return hf_threshold[m];
  endfunction

  function automatic int hf_rot_cos(int bin);
    hf_build_tables();
    return hf_rot_c[bin];
  endfunction

  function automatic int hf_rot_sin(int bin);
    hf_build_tables();
    return hf_rot_s[bin];
  endfunction

  // thresholds passed by floor(4096 * a / s)
  function automatic int hf_bin_count(longint a, longint s);
    longint p;
    int k;
    hf_build_tables();
    p = (4096 * a) / s;
    k = 0;
    for (int m = 1; m <= N_THRESHOLDS; m++)
      if (p >= hf_threshold[m])
        k++;
    return k;
  endfunction

  // azimuth bin, -1 when out of range
  function automatic int hf_bin(int lx, int ly);
    int k;
    if (lx > 0 && ly >= 0)
      return (ly <= lx) ? 8 + hf_bin_count(ly, lx + ly) : 119 - hf_bin_count(lx, lx + ly);
    if (lx > 0 && ly < 0) begin
      k = hf_bin_count(-ly, lx - ly);
      return (k <= 7) ? 7 - k : -1;
    end
    if (lx <= 0 && ly > 0) begin
      k = hf_bin_count(-lx, ly - lx);
      return (k <= 7) ? 120 + k : -1;
    end
    return -1;
  endfunction

  // hit in the frame of its bin, u along P(bin) and w across it
  function automatic void hf_bin_frame(input longint u_map, input longint v_map, input int bin,
                                       output int u, output int w);
    longint c;
    longint s;
    c = hf_rot_cos(bin);
    s = hf_rot_sin(bin);
    u = int'((u_map * c + v_map * s) >>> 13);
    w = int'((v_map * c - u_map * s) >>> 13);
    if (w < -128 || w > 127)
      $error("bin-frame w of %0d does not fit 8 bits, (U, V) = (%0d, %0d) in bin %0d", w, u_map,
             v_map, bin);
  endfunction

  // column arithmetic on bin-frame coordinates
  function automatic longint hf_column_rho(int u, int w, int c, int s);
    return longint'(u) * c + longint'(w) * s;
  endfunction

  // derivative of rho with respect to the column angle
  function automatic longint hf_column_slope(int u, int w, int c, int s);
    return longint'(w) * c - longint'(u) * s;
  endfunction

  // d-bin 0 to 7 in the window offset bins away, or -1 when outside; 919 / 65536 is one bin in
  // radians and d_off is 16-bit signed
  function automatic int hf_window_dbin(int u, int w, int offset, int c, int s, int d_off,
                                        int d_shift);
    longint x;
    longint q;
    longint d;
    x = hf_column_rho(u, w, c, s) - 64 * longint'(hf_sext(longint'(d_off), 16));
    q = (hf_column_slope(u, w, c, s) * 919) >>> 16;
    d = (x + offset * q) >>> (d_shift & 15);
    if (d >= 0 && d <= 7)
      return int'(d);
    return -1;
  endfunction

  // the same from a store entry of a bin
  function automatic int hf_dbin(longint u_map, longint v_map, int bin, int offset, int c, int s,
                                 int d_off, int d_shift);
    int u;
    int w;
    hf_bin_frame(u_map, v_map, bin, u, w);
    return hf_window_dbin(u, w, offset, c, s, d_off, d_shift);
  endfunction

  function automatic bit hf_window_pass(int mask, int miss_max, int miss_half);
    int n;
    int n_lo;
    int n_hi;
    n_lo = hf_popcount(mask & 8'hff, 8);
    n_hi = hf_popcount((mask >> 8) & 8'hff, 8);
    n = n_lo + n_hi;
    return (16 - n <= miss_max) && (8 - n_lo <= miss_half) && (8 - n_hi <= miss_half);
  endfunction

  // hit store of one engine and slice
  typedef struct {
    longint u;
    longint v;
    int     layer;
    int     id;
    int     lane;
  } hf_entry_t;

  function automatic logic [ENTRY_W-1:0] hf_entry_word(hf_entry_t entry);
    logic [ENTRY_W-1:0] data;
    data = '0;
    data[ENT_U_LSB +: UV_W] = entry.u[UV_W-1:0];
    data[ENT_V_LSB +: UV_W] = entry.v[UV_W-1:0];
    data[ENT_LAYER_LSB +: 4] = entry.layer[3:0];
    data[ENT_ID_LSB +: ID_W] = entry.id[ID_W-1:0];
    return data;
  endfunction

  // one hit at the store in the engine's order: the slot it takes and the
  // entry written there, or a bin-full drop
  typedef struct {
    int                 bin;
    int                 slot;
    bit                 kept;
    logic [ENTRY_W-1:0] data;
  } hf_store_write_t;

  class hf_store;
    hf_entry_t slot[N_BINS][$];
    int arrivals[N_BINS];
    bit from_lane[N_BINS][2];
    int bin_full;
    hf_store_write_t writes[$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < N_BINS; b++) begin
        slot[b].delete();
        arrivals[b] = 0;
        from_lane[b][0] = 1'b0;
        from_lane[b][1] = 1'b0;
      end
      bin_full = 0;
      writes.delete();
    endfunction

    // the first four in the engine's order are kept
    function bit write(int bin, hf_entry_t entry);
      hf_store_write_t item;
      arrivals[bin]++;
      from_lane[bin][entry.lane & 1] = 1'b1;
      item.bin = bin;
      item.slot = slot[bin].size();
      item.kept = (slot[bin].size() < N_SLOTS);
      item.data = hf_entry_word(entry);
      writes.push_back(item);
      if (!item.kept) begin
        bin_full++;
        return 1'b0;
      end
      slot[bin].push_back(entry);
      return 1'b1;
    endfunction

    // bins that overflowed with hits of both lanes
    function int mixed_bins();
      int n;
      n = 0;
      for (int b = 0; b < N_BINS; b++)
        if (arrivals[b] > N_SLOTS && from_lane[b][0] && from_lane[b][1])
          n++;
      return n;
    endfunction
  endclass

  // each closed slice's store of every engine, in close order, kept only while
  // a white-box bench sets hf_store_trace
  bit     hf_store_trace = 1'b0;
  hf_store hf_store_slices[N_ENG][$];

  // segments
  typedef struct {
    int bin;
    int col;
    int dbin;
    int mask;
  } hf_seg_t;

  function automatic logic [SEG_W-1:0] hf_seg_word(hf_seg_t seg);
    logic [SEG_W-1:0] data;
    data = '0;
    data[SEG_BIN_LSB +: 7] = seg.bin[6:0];
    data[SEG_COL_LSB +: 3] = seg.col[2:0];
    data[SEG_DBIN_LSB +: 3] = seg.dbin[2:0];
    data[SEG_MASK_LSB +: 16] = seg.mask[15:0];
    return data;
  endfunction

  // one window and column: the passing pair of d-bins j and j + 1 with most layers, the lowest j
  // on a tie; masks are those of single d-bins
  function automatic int hf_judge_window(input int masks[8], input int miss_max, input int miss_half,
                                         output int mask);
    int best;
    int pair;
    best = -1;
    mask = 0;
    for (int j = 0; j < 7; j++) begin
      pair = masks[j] | masks[j + 1];
      if (hf_window_pass(pair, miss_max, miss_half))
        if (best < 0 || hf_popcount(pair, 16) > hf_popcount(mask, 16)) begin
          best = j;
          mask = pair;
        end
    end
    return best;
  endfunction

  // search of a closed slice buffer, segments in emission order
  function automatic void hf_search_slice(input hf_engine_cfg_t cfg, input hf_store store,
                                          ref hf_seg_t segs[$]);
    int dbin[N_BINS][N_SLOTS][N_COL][2 * WINDOW_HALF + 1];
    int masks[8];
    int mask;
    int best;
    int u;
    int w;
    int d;
    hf_seg_t seg;
    segs.delete();

    // d-bins of each slot for the windows of offsets -WINDOW_HALF to WINDOW_HALF
    for (int h = 0; h < N_BINS; h++)
      for (int i = 0; i < store.slot[h].size(); i++) begin
        hf_bin_frame(store.slot[h][i].u, store.slot[h][i].v, h, u, w);
        for (int k = 0; k < N_COL; k++)
          for (int o = -WINDOW_HALF; o <= WINDOW_HALF; o++)
            dbin[h][i][k][o + WINDOW_HALF] = hf_window_dbin(u, w, o, cfg.c[k], cfg.s[k], cfg.d_off,
                                                  cfg.d_shift);
      end

    // windows in bin order, columns in order
    for (int b = 0; b < N_BINS; b++)
      for (int k = 0; k < N_COL; k++) begin
        for (int j = 0; j < 8; j++)
          masks[j] = 0;
        for (int h = b - WINDOW_HALF; h <= b + WINDOW_HALF; h++)
          if (h >= 0 && h < N_BINS)
            for (int i = 0; i < store.slot[h].size(); i++) begin
              d = dbin[h][i][k][b - h + WINDOW_HALF];
              if (d >= 0)
                masks[d] |= 1 << store.slot[h][i].layer;
            end
        best = hf_judge_window(masks, cfg.miss_max, cfg.miss_half, mask);
        if (best >= 0) begin
          seg.bin = b;
          seg.col = k;
          seg.dbin = best;
          seg.mask = mask;
          segs.push_back(seg);
        end
      end
  endfunction

  // chaining
  typedef struct {
    hf_seg_t seg;
    int      engine;
  } hf_list_seg_t;

  typedef struct {
    bit valid;
    int g;
    int j;
    int bend;
    int count;
    int emask;
    int engine;
  } hf_chain_t;

  // angles in quarter-bins, 1792 a turn; column angle codes are 11-bit signed
  localparam int ANGLE_TURN = 1792;

  function automatic int hf_bend(int angle_code);
    return (hf_sext(longint'(angle_code), 11) >= 0) ? 1 : -1;
  endfunction

  function automatic int hf_global_angle(int angle_code, int engine, int bin);
    int g;
    g = (448 * engine + 4 * (bin - 8) + 2 + hf_sext(longint'(angle_code), 11)) % ANGLE_TURN;
    return (g < 0) ? g + ANGLE_TURN : g;
  endfunction

  // a - b taken in -895 to 896
  function automatic int hf_angle_difference(int a, int b);
    int d;
    d = (a - b) % ANGLE_TURN;
    if (d < 0)
      d += ANGLE_TURN;
    return (d > ANGLE_TURN / 2) ? d - ANGLE_TURN : d;
  endfunction

  // pairs compared at a common angle: a track's pair moves by SLOPE / 64 d-bin a quarter-bin,
  // with the sign of its bend
  function automatic bit hf_chain_match(hf_config_t cfg, hf_chain_t chain, int g, int j, int bend);
    int dg;
    longint spread;
    if (!chain.valid || bend != chain.bend)
      return 1'b0;
    dg = hf_angle_difference(g, chain.g);
    spread = 64 * longint'(j - chain.j) + longint'(bend) * (cfg.slope & 63) * dg;
    if (spread < 0)
      spread = -spread;
    return ((dg < 0) ? -dg : dg) <= (cfg.tol_ang & 255) && spread <= (cfg.tol_d & 255);
  endfunction

  function automatic void hf_chain(input hf_config_t cfg, input hf_list_seg_t list[$],
                                   output hf_chain_t chains[N_CHAINS], output int overflows);
    int g;
    int j;
    int bend;
    int hit;
    int free;
    overflows = 0;
    for (int i = 0; i < N_CHAINS; i++) begin
      chains[i].valid = 1'b0;
      chains[i].g = 0;
      chains[i].j = 0;
      chains[i].bend = 1;
      chains[i].count = 0;
      chains[i].emask = 0;
      chains[i].engine = 0;
    end
    foreach (list[n]) begin
      g = hf_global_angle(cfg.angle[list[n].seg.col], list[n].engine, list[n].seg.bin);
      j = list[n].seg.dbin;
      bend = hf_bend(cfg.angle[list[n].seg.col]);
      hit = -1;
      free = -1;
      for (int i = N_CHAINS - 1; i >= 0; i--) begin
        if (hf_chain_match(cfg, chains[i], g, j, bend))
          hit = i;
        if (!chains[i].valid)
          free = i;
      end
      if (hit >= 0) begin
        if (chains[hit].count < 31)
          chains[hit].count++;
        chains[hit].emask |= 1 << list[n].engine;
      end else if (free >= 0) begin
        chains[free].valid = 1'b1;
        chains[free].g = g;
        chains[free].j = j;
        chains[free].bend = bend;
        chains[free].count = 1;
        chains[free].emask = 1 << list[n].engine;
        chains[free].engine = list[n].engine;
      end else begin
        overflows++;
      end
    end
  endfunction

  function automatic logic [TRK_W-1:0] hf_track_word(hf_chain_t chain);
    logic [TRK_W-1:0] data;
    data = '0;
    data[10:0] = chain.g[10:0];
    data[13:11] = chain.j[2:0];
    data[17:14] = chain.emask[3:0];
    data[22:18] = chain.count[4:0];
    data[23] = (chain.bend < 0);
    data[25:24] = chain.engine[1:0];
    data[31] = 1'b1;
    return data;
  endfunction

  // chamber of the benches: layer L at radius 15000 + 1000 L
  localparam int CHAMBER_LAYERS = 16;
  localparam int CHAMBER_RADIUS_FIRST = 15000;
  localparam int CHAMBER_RADIUS_STEP = 1000;

  typedef struct {
    int layer;
    int x;
    int y;
  } hf_track_hit_t;

  // hits of a circle through the beam axis, of diameter D, centre direction phi_c (radians) and
  // bend sign +1 or -1, on the layers that it reaches
  function automatic void hf_track_hits(input real diameter, input real phi_c, input int bend,
                                        ref hf_track_hit_t hits[$]);
    real radius;
    real phi;
    hf_track_hit_t hit;
    hits.delete();
    for (int layer = 0; layer < CHAMBER_LAYERS; layer++) begin
      radius = CHAMBER_RADIUS_FIRST + CHAMBER_RADIUS_STEP * layer;
      if (radius > diameter)
        continue;
      phi = phi_c - ((bend < 0) ? -1.0 : 1.0) * $acos(radius / diameter);
      hit.layer = layer;
      hit.x = int'(radius * $cos(phi));
      hit.y = int'(radius * $sin(phi));
      hits.push_back(hit);
    end
  endfunction

  typedef struct {
    int  tag;
    int  count;
    bit  seg_drop;
    bit  chain_ovf;
    bit  late;
    bit  lane_missing;
    bit  short_slice;
    bit  bin_full;
  } hf_header_t;

  function automatic logic [TRK_W-1:0] hf_header_word(hf_header_t header);
    logic [TRK_W-1:0] data;
    data = '0;
    data[HDR_TAG_LSB +: TAG_W] = header.tag[TAG_W-1:0];
    data[HDR_COUNT_LSB +: 5] = header.count[4:0];
    data[HDR_SEG_DROP] = header.seg_drop;
    data[HDR_CHAIN_OVF] = header.chain_ovf;
    data[HDR_LATE] = header.late;
    data[HDR_LANE_MISSING] = header.lane_missing;
    data[HDR_SHORT] = header.short_slice;
    data[HDR_BIN_FULL] = header.bin_full;
    return data;
  endfunction

  // late rule: every frame is late at or below this latency, none at or above the safe one
  localparam int OUT_LAT_LATE = 300;
  localparam int OUT_LAT_MIN = 6;
  localparam int OUT_LAT_SAFE = 1000;

  // counters in register order
  localparam int CNT_HITS = 0;
  localparam int CNT_SLICES = 1;
  localparam int CNT_RANGE_DROP = 2;
  localparam int CNT_BIN_FULL = 3;
  localparam int CNT_SEG = 4;
  localparam int CNT_SEG_DROP = 5;
  localparam int CNT_CHAIN_OVF = 6;
  localparam int CNT_LATE = 7;
  localparam int CNT_TIMEOUT = 8;
  localparam int CNT_SHORT = 9;
  localparam int CNT_STALE = 10;
  localparam int CNT_TRACKS = 11;

  // one frame as it must leave the block
  typedef struct {
    longint           due;
    int               tag;
    logic [TRK_W-1:0] word[17];
    logic [TRK_W-1:0] care[17];
    bit               exact;
    bit               exact_unless_dropped;
    int               n_seg[N_ENG];
    int               n_hits;
    int               n_tracks;
    int               mixed_bins;
  } hf_frame_t;

  // hit of the open slice; take is the cycle in which its lane took it,
  // which orders it on the hit bus
  typedef struct {
    int     x;
    int     y;
    int     layer;
    int     lane;
    int     id;
    longint cycle;
    longint take;
  } hf_slice_hit_t;

  typedef enum int {LANE_OPEN, LANE_ENDED} hf_lane_state_t;

  // cycle is the accepting edge, or the close edge for a held word taken again
  typedef struct {
    hf_word_t word;
    longint   cycle;
    longint   take;
  } hf_accepted_t;

  // whole block: lanes, slices and frames
  class hf_model;
    hf_config_t     cfg;

    // one open slice for the block
    bit             open;
    int             slice_tag;
    hf_slice_hit_t  hits[$];
    int             index[2];
    bit             ended[2];
    longint         end_edge[2];
    bit             any_ended;
    longint         first_end;

    // lanes; an ended lane keeps its held words in order
    hf_lane_state_t state[2];
    hf_accepted_t   held[2][$];

    bit             have_last;
    longint         last_close;
    bit             forced;
    longint         forced_from;
    bit             last_missing;
    bit             last_short;

    hf_frame_t      frames[$];
    longint         count[N_COUNTERS];
    bit             count_known[N_COUNTERS];
    int             n_slices;
    int             n_tracks_total;
    int             n_inexact;
    longint         seg_emitted;
    bit             seg_emitted_known;

    function new();
      cfg = hf_config_reset();
      reset();
    endfunction

    // core reset: lanes, slices, frames and counters
    function void reset();
      open = 1'b0;
      slice_tag = 0;
      hits.delete();
      any_ended = 1'b0;
      first_end = 0;
      for (int l = 0; l < 2; l++) begin
        state[l] = LANE_OPEN;
        held[l].delete();
        index[l] = 0;
        ended[l] = 1'b0;
        end_edge[l] = 0;
      end
      have_last = 1'b0;
      last_close = 0;
      forced = 1'b0;
      forced_from = 0;
      last_missing = 1'b0;
      last_short = 1'b0;
      frames.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      for (int i = 0; i < N_COUNTERS; i++) begin
        count[i] = 0;
        count_known[i] = 1'b1;
      end
      seg_emitted = 0;
      seg_emitted_known = 1'b1;
    endfunction

    function void bump(int index_, longint amount);
      count[index_] += amount;
      if (count[index_] > 64'hffff_ffff)
        count[index_] = 64'hffff_ffff;
    endfunction

    // with no slice open there is no last tag to compare with: a close that
    // the disable does not force always opens the next slice from a held word
    function bit stale(int tag);
      return open && hf_tag_older(tag, slice_tag);
    endfunction

    // the words accepted on both lanes at one clock edge
    function void accept_edge(bit valid[2], logic [HIT_W-1:0] data[2], longint cycle);
      hf_accepted_t item[2];
      bit           take[2];
      for (int l = 0; l < 2; l++) begin
        take[l] = 1'b0;
        if (!valid[l])
          continue;
        item[l].word = hf_unpack_word(data[l]);
        item[l].cycle = cycle;
        item[l].take = cycle;
        if (!item[l].word.marker)
          bump(CNT_HITS, 1);
        if (state[l] == LANE_ENDED)
          held[l].push_back(item[l]);
        else
          take[l] = 1'b1;
      end

      // with no slice open, the older of two tags at one edge opens it
      if (!open && take[0] && take[1]) begin
        open = 1'b1;
        slice_tag = hf_tag_newer(item[0].word.tag, item[1].word.tag) ? item[1].word.tag
                                                                     : item[0].word.tag;
      end
      for (int l = 0; l < 2; l++)
        if (take[l])
          take_word(l, item[l]);
    endfunction

    function void take_word(int lane, hf_accepted_t item);
      hf_slice_hit_t hit;
      if (stale(item.word.tag)) begin
        bump(CNT_STALE, 1);
        return;
      end
      if (!open) begin
        open = 1'b1;
        slice_tag = item.word.tag;
      end
      if (item.word.tag == slice_tag) begin
        if (!item.word.marker) begin
          hit.x = item.word.x;
          hit.y = item.word.y;
          hit.layer = item.word.layer;
          hit.lane = lane;
          hit.id = hf_hit_id(lane, index[lane]);
          hit.cycle = item.cycle;
          hit.take = item.take;
          index[lane]++;
          hits.push_back(hit);
        end
        return;
      end

      // a newer tag ends the open slice for this lane
      state[lane] = LANE_ENDED;
      held[lane].push_back(item);
      ended[lane] = 1'b1;
      end_edge[lane] = item.cycle;
      if (!any_ended) begin
        any_ended = 1'b1;
        first_end = item.cycle;
      end
    endfunction

    // clearing ENABLE took effect at or before an edge: the open slice closes
    // as by a time-out; the bench keeps the edge before c_prev + SLICE_MIN so
    // that the close edge is exact
    function void disable_block(longint cycle);
      forced = 1'b1;
      forced_from = cycle;
    endfunction

    function void enable_block();
      forced = 1'b0;
    endfunction

    // earliest edge at which the second close condition holds, or -1
    function longint ready_edge();
      longint at;
      at = -1;
      if (ended[0] && ended[1])
        at = (end_edge[0] > end_edge[1]) ? end_edge[0] : end_edge[1];
      if (any_ended && cfg.lane_timeout != 0)
        if (at < 0 || first_end + cfg.lane_timeout < at)
          at = first_end + cfg.lane_timeout;
      return at;
    endfunction

    // closes up to and including an edge; call once for every edge
    function void advance(longint cycle);
      longint ready;
      longint at;
      for (int guard = 0; guard < 4; guard++) begin
        if (!open)
          return;
        ready = ready_edge();
        if (forced && (ready < 0 || ready > forced_from))
          ready = forced_from;
        if (ready < 0)
          return;
        at = ready;
        if (have_last && at < last_close + SLICE_MIN)
          at = last_close + SLICE_MIN;
        if (at > cycle)
          return;
        do_close(at, have_last && ready < last_close + SLICE_MIN);
      end
    endfunction

    function void do_close(longint at, bit short_slice);
      hf_frame_t frame;
      bit missing;
      bit next_open;
      int next_tag;
      missing = !(ended[0] && ended[1] && end_edge[0] <= at && end_edge[1] <= at);
      build_frame(frame, at, missing, short_slice);
      frames.push_back(frame);
      bump(CNT_SLICES, 1);
      if (missing)
        bump(CNT_TIMEOUT, 1);
      if (short_slice)
        bump(CNT_SHORT, 1);
      have_last = 1'b1;
      last_close = at;
      last_missing = missing;
      last_short = short_slice;
      n_slices++;

      hits.delete();
      open = 1'b0;
      any_ended = 1'b0;
      for (int l = 0; l < 2; l++) begin
        ended[l] = 1'b0;
        index[l] = 0;
      end

      // a disable drops the held words and leaves both lanes open
      if (forced) begin
        for (int l = 0; l < 2; l++) begin
          bump(CNT_STALE, held[l].size());
          held[l].delete();
          state[l] = LANE_OPEN;
        end
        return;
      end

      // the next slice is the older of the first held tags, lane 0's on a tie
      next_open = 1'b0;
      next_tag = 0;
      for (int l = 0; l < 2; l++)
        if (held[l].size() > 0 && (!next_open || hf_tag_newer(next_tag, held[l][0].word.tag))) begin
          next_open = 1'b1;
          next_tag = held[l][0].word.tag;
        end
      if (next_open) begin
        open = 1'b1;
        slice_tag = next_tag;
      end

      // held words are taken again in order, the first at the close and the
      // next a cycle later; one that ends the new slice ends it at the close
      for (int l = 0; l < 2; l++) begin
        hf_accepted_t queue[$];
        queue = held[l];
        held[l].delete();
        state[l] = LANE_OPEN;
        foreach (queue[i]) begin
          queue[i].cycle = at;
          queue[i].take = at + i;
          if (state[l] == LANE_ENDED)
            held[l].push_back(queue[i]);
          else
            take_word(l, queue[i]);
        end
      end
    endfunction

    // hits of the slice in hit-bus order: the cycle in which their lane took
    // them, lane 0 first within a cycle
    function void bus_order(ref hf_slice_hit_t ordered[$]);
      hf_slice_hit_t lane_hits[2][$];
      ordered.delete();
      foreach (hits[n])
        lane_hits[hits[n].lane].push_back(hits[n]);
      while (lane_hits[0].size() > 0 || lane_hits[1].size() > 0)
        if (lane_hits[1].size() == 0 ||
            (lane_hits[0].size() > 0 && lane_hits[0][0].take <= lane_hits[1][0].take))
          ordered.push_back(lane_hits[0].pop_front());
        else
          ordered.push_back(lane_hits[1].pop_front());
    endfunction

    // map, store, search, collect and chain one closed slice
    function void build_frame(output hf_frame_t frame, input longint at, input bit missing,
                              input bit short_slice);
      hf_store store[N_ENG];
      hf_slice_hit_t ordered[$];
      hf_seg_t segs[$];
      hf_list_seg_t list[$];
      hf_list_seg_t item;
      hf_chain_t chains[N_CHAINS];
      hf_header_t header;
      hf_map_t mapped;
      hf_entry_t entry;
      int mask;
      int lx;
      int ly;
      int bin;
      int overflows;
      bit drop_certain;
      bit late;
      bit bin_full;

      frame.due = at + ((cfg.out_lat < OUT_LAT_MIN) ? OUT_LAT_MIN : cfg.out_lat);
      frame.tag = slice_tag;
      frame.exact = 1'b1;
      frame.n_hits = hits.size();
      frame.mixed_bins = 0;
      drop_certain = 1'b0;
      bin_full = 1'b0;
      late = (cfg.out_lat <= OUT_LAT_LATE);

      for (int e = 0; e < N_ENG; e++)
        store[e] = new();
      bus_order(ordered);
      foreach (ordered[n]) begin
        mask = hf_targets(ordered[n].x, ordered[n].y, cfg.ovl_win);
        for (int e = 0; e < N_ENG; e++)
          if (mask[e]) begin
            hf_rotate(e, ordered[n].x, ordered[n].y, lx, ly);
            mapped = hf_map(lx, ly);
            bin = hf_bin(lx, ly);
            if (!mapped.ok || bin < 0) begin
              bump(CNT_RANGE_DROP, 1);
              continue;
            end
            entry.u = mapped.u;
            entry.v = mapped.v;
            entry.layer = ordered[n].layer;
            entry.id = ordered[n].id;
            entry.lane = ordered[n].lane;
            void'(store[e].write(bin, entry));
          end
      end

      // collection: a list holds 64 segments an engine, and the FIFO 15 for
      // certain, so more than 15 may or may not be dropped on the way
      for (int e = 0; e < N_ENG; e++) begin
        if (hf_store_trace)
          hf_store_slices[e].push_back(store[e]);
        bump(CNT_BIN_FULL, store[e].bin_full);
        if (store[e].bin_full > 0)
          bin_full = 1'b1;
        frame.mixed_bins += store[e].mixed_bins();
        hf_search_slice(cfg.eng, store[e], segs);
        frame.n_seg[e] = segs.size();
        seg_emitted += segs.size();
        if (segs.size() > 15)
          frame.exact = 1'b0;
        if (segs.size() > 64)
          drop_certain = 1'b1;
        foreach (segs[n]) begin
          item.seg = segs[n];
          item.engine = e;
          list.push_back(item);
        end
      end
      hf_chain(cfg, list, chains, overflows);

      header.tag = slice_tag;
      header.count = 0;
      header.seg_drop = 1'b0;
      header.chain_ovf = 1'b0;
      header.late = late;
      header.lane_missing = missing;
      header.bin_full = bin_full;
      header.short_slice = short_slice;
      for (int i = 0; i < 16; i++) begin
        frame.word[i + 1] = '0;
        frame.care[i + 1] = '1;
      end
      if (!late) begin
        for (int i = 0; i < N_CHAINS; i++)
          if (chains[i].valid) begin
            frame.word[header.count + 1] = hf_track_word(chains[i]);
            header.count++;
          end
        header.chain_ovf = (overflows > 0);
      end
      frame.n_tracks = header.count;
      frame.word[0] = hf_header_word(header);
      frame.care[0] = '1;

      // a frame whose segment drops are free is exact when no segment was
      // dropped, which its header shows
      frame.exact_unless_dropped = !frame.exact && !late && !drop_certain;

      if (frame.exact) begin
        bump(CNT_SEG, list.size());
        bump(CNT_CHAIN_OVF, overflows);
      end else begin
        count_known[CNT_SEG] = 1'b0;
        count_known[CNT_SEG_DROP] = 1'b0;
        count_known[CNT_CHAIN_OVF] = 1'b0;
        n_inexact++;
        if (!late) begin
          count_known[CNT_TRACKS] = 1'b0;
          frame.care[0] = '0;
          frame.care[0][HDR_TAG_LSB +: TAG_W] = '1;
          frame.care[0][HDR_LATE] = 1'b1;
          frame.care[0][HDR_LANE_MISSING] = 1'b1;
          frame.care[0][HDR_SHORT] = 1'b1;
          frame.care[0][HDR_BIN_FULL] = 1'b1;
          frame.care[0][31:22] = '1;
          if (drop_certain) begin
            frame.word[0][HDR_SEG_DROP] = 1'b1;
            frame.care[0][HDR_SEG_DROP] = 1'b1;
          end
          for (int i = 1; i < 17; i++)
            frame.care[i] = '0;
        end
      end
      if (late) begin
        // the bin-full flag of a late frame is not defined, and chaining of a
        // late slice may or may not run to its end
        frame.care[0][HDR_BIN_FULL] = 1'b0;
        count_known[CNT_CHAIN_OVF] = 1'b0;
        bump(CNT_LATE, 1);
      end
      bump(CNT_TRACKS, frame.n_tracks);
      n_tracks_total += frame.n_tracks;
    endfunction
  endclass

endpackage
