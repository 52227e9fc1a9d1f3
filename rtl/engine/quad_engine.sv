module quad_engine
  import hf_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic [LHIT_W-1:0]     hin_data,
  input  logic                  hin_valid,
  output logic                  hin_ready,
  output logic [SEG_W-1:0]      seg_data,
  output logic                  seg_valid,
  output logic                  seg_last,
  input  logic                  seg_ready,
  input  logic                  cfg_we,
  input  logic [CFG_AW-1:0]     cfg_addr,
  input  logic [CFG_DW-1:0]     cfg_wdata,
  output logic                  stat_range_drop,
  output logic                  stat_bin_full,
  output logic                  stat_seg_drop,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [ENG_CHAINS-1:0] scan_in,
  output logic [ENG_CHAINS-1:0] scan_out
);

  localparam int PUSHES = (N_COL + 3) / 4;

  // reset, also read by the depth assertion below
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_n;
  /* verilator lint_on SYNCASYNCNET */

  hf_reset_sync u_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_core_n)
  );

  // scan chains are stitched by the flow after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // configuration
  logic [N_COL-1:0][COEF_W-1:0] coef_c;
  logic [N_COL-1:0][COEF_W-1:0] coef_s;
  logic [15:0] d_off;
  logic [3:0] d_shift;
  logic [4:0] miss_max;
  logic [3:0] miss_half;

  qe_config u_config (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .coef_c(coef_c),
    .coef_s(coef_s),
    .d_off(d_off),
    .d_shift(d_shift),
    .miss_max(miss_max),
    .miss_half(miss_half)
  );

  // intake and conformal map
  logic in_valid;
  logic [LHIT_W-1:0] in_word;
  logic map_valid;
  logic map_hit;
  logic map_close;
  logic map_drop;
  logic [6:0] map_bin;
  logic [ENTRY_W-1:0] map_entry;

  qe_intake u_intake (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .hin_data(hin_data),
    .hin_valid(hin_valid),
    .hin_ready(hin_ready),
    .in_valid(in_valid),
    .in_word(in_word)
  );

  qe_map u_map (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_word(in_word),
    .out_valid(map_valid),
    .out_hit(map_hit),
    .out_close(map_close),
    .out_drop(map_drop),
    .out_bin(map_bin),
    .out_entry(map_entry)
  );

  // hit store
  logic [SLOT_W-1:0] read_even;
  logic [SLOT_W-1:0] read_odd;
  logic read_valid;
  logic read_last;
  logic read_bin_end;
  logic read_judge;
  logic read_on;
  logic closed_bin_full;
  logic write_strobe;
  logic [ID_W-1:0] write_id;

  qe_store u_store (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .map_valid(map_valid),
    .map_hit(map_hit),
    .map_close(map_close),
    .map_drop(map_drop),
    .map_bin(map_bin),
    .map_entry(map_entry),
    .stat_range_drop(stat_range_drop),
    .stat_bin_full(stat_bin_full),
    .read_even(read_even),
    .read_odd(read_odd),
    .read_valid(read_valid),
    .read_last(read_last),
    .read_bin_end(read_bin_end),
    .read_judge(read_judge),
    .read_on(read_on),
    .closed_bin_full(closed_bin_full),
    .write_strobe(write_strobe),
    .write_id(write_id)
  );

  // line search and segment output
  logic [PUSHES-1:0] seg_push;
  logic [PUSHES-1:0][SEG_W-1:0] seg_word;
  logic slice_end;
  logic slice_bin_full;

  qe_search #(.PUSHES(PUSHES)) u_search (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .read_even(read_even),
    .read_odd(read_odd),
    .read_valid(read_valid),
    .read_last(read_last),
    .read_bin_end(read_bin_end),
    .read_judge(read_judge),
    .read_on(read_on),
    .closed_bin_full(closed_bin_full),
    .coef_c(coef_c),
    .coef_s(coef_s),
    .d_off(d_off),
    .d_shift(d_shift),
    .miss_max(miss_max),
    .miss_half(miss_half),
    .seg_push(seg_push),
    .seg_word(seg_word),
    .slice_end(slice_end),
    .slice_bin_full(slice_bin_full)
  );

  qe_seg_fifo #(.PUSHES(PUSHES)) u_seg_fifo (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .seg_push(seg_push),
    .seg_word(seg_word),
    .slice_end(slice_end),
    .slice_bin_full(slice_bin_full),
    .seg_data(seg_data),
    .seg_valid(seg_valid),
    .seg_last(seg_last),
    .seg_ready(seg_ready),
    .stat_seg_drop(stat_seg_drop)
  );

  // map depth: a hit loaded into the input register at edge 0 is written at edge 17 or dropped,
  // unless a reset has emptied the map since
  /* verilator lint_off TICKCOUNT */
  map_depth : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    $past(in_valid && in_word[LHIT_HIT], 16)
    && &{$past(rst_core_n, 1), $past(rst_core_n, 2), $past(rst_core_n, 3), $past(rst_core_n, 4),
         $past(rst_core_n, 5), $past(rst_core_n, 6), $past(rst_core_n, 7), $past(rst_core_n, 8),
         $past(rst_core_n, 9), $past(rst_core_n, 10), $past(rst_core_n, 11), $past(rst_core_n, 12),
         $past(rst_core_n, 13), $past(rst_core_n, 14), $past(rst_core_n, 15), $past(rst_core_n, 16)}
    |-> (write_strobe && write_id == $past(in_word[LHIT_ID_LSB +: ID_W], 16)) || stat_range_drop || stat_bin_full);
  /* verilator lint_on TICKCOUNT */

endmodule
