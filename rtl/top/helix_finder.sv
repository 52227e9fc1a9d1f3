module helix_finder
  import hf_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               pclk,
  input  logic               presetn,

  input  logic [HIT_W-1:0]   hit0_data,
  input  logic               hit0_valid,
  output logic               hit0_ready,
  input  logic [HIT_W-1:0]   hit1_data,
  input  logic               hit1_valid,
  output logic               hit1_ready,

  output logic [TRK_W-1:0]   trk_data,
  output logic               trk_valid,
  output logic               trk_sof,

  // byte address; bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        apb_paddr,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [31:0]        apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic               scan_en,
  input  logic               test_mode,
  // the top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]  scan_out
);

  // Engine FIFO depth from the credit loop to engine e: a word debited at the
  // west end reaches the FIFO after e + 1 edges, leaves it one edge later at
  // the earliest, and its credit returns after e + 1 more, so 2e + 3 entries
  // are in flight at one word a cycle. Ready needs 4 free entries (three words
  // it may still let in, one close), and 2 more absorb overlap copies of both
  // lanes meeting in one engine. That gives 9, 11, 13 and 15, so 30 entries
  // for u_eng3.
  localparam int HIT_FIFO_DEPTH [N_ENG] = '{9, 11, 13, 15};

  // Collector queue depth: engine e's beats cross 3 - e spine stages each
  // way, so 2 (3 - e) + 3 credits keep one engine at a segment a cycle.
  localparam int SEG_QUEUE_DEPTH [N_ENG] = '{9, 7, 5, 3};

  localparam int BUS_W = 1 + (TAG_W + 2) + 2 + 2 * N_ENG + 2 * 47;

  // resets; the core reset is also read by the assertions
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_n;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_apb_n;

  hf_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_core_n)
  );

  hf_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_sync(rst_apb_n)
  );

  // register file and APB bridge
  logic                   req;
  logic [9:0]             req_addr;
  logic                   req_write;
  logic [25:0]            req_wdata;
  logic                   ack;
  logic [31:0]            ack_rdata;
  logic                   ack_err;
  logic                   enable;
  logic [10:0]            out_lat;
  logic [15:0]            lane_timeout;
  logic [4:0]             ovl_win;
  logic [7:0]             tol_ang;
  logic [7:0]             tol_d;
  logic [5:0]             slope;
  logic [N_COL-1:0][10:0] col_angle;
  logic                   cfg_we;
  logic [CFG_AW-1:0]      cfg_addr;
  logic [CFG_DW-1:0]      cfg_wdata;

  hf_apb_bridge u_bridge (
    .pclk(pclk),
    .rst_n(rst_apb_n),
    .core_rst_n(rst_n),
    .test_mode(test_mode),
    .paddr(apb_paddr[11:2]),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata[25:0]),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err)
  );

  // events, brought to the register file in two stages from each end
  logic [8:0]             west_events;
  logic [8:0]             west_events_q;
  logic [5:0]             east_events;
  logic [5:0]             east_events_q;
  logic [N_ENG-1:0][2:0]  engine_events;
  logic [N_ENG-1:0][2:0]  engine_events_q;
  logic [N_ENG-1:0]       ev_range_drop;
  logic [N_ENG-1:0]       ev_bin_full;
  logic [N_ENG-1:0]       ev_seg_drop;

  for (genvar e = 0; e < N_ENG; e++) begin : g_engine_events
    assign ev_range_drop[e] = engine_events_q[e][0];
    assign ev_bin_full[e] = engine_events_q[e][1];
    assign ev_seg_drop[e] = engine_events_q[e][2];
  end

  hf_regfile u_regfile (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err),
    .enable(enable),
    .out_lat(out_lat),
    .lane_timeout(lane_timeout),
    .ovl_win(ovl_win),
    .tol_ang(tol_ang),
    .tol_d(tol_d),
    .slope(slope),
    .col_angle(col_angle),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .ev_hits(west_events_q[1:0]),
    .ev_slice(west_events_q[5]),
    .ev_range_drop(ev_range_drop),
    .ev_bin_full(ev_bin_full),
    .ev_seg(east_events_q[0]),
    .ev_seg_drop_engine(ev_seg_drop),
    .ev_seg_drop_list(east_events_q[1]),
    .ev_chain_ovf(east_events_q[2]),
    .ev_late(east_events_q[3]),
    .ev_timeout(west_events_q[6]),
    .ev_short(west_events_q[7]),
    .ev_stale(west_events_q[4:2]),
    .ev_track(east_events_q[4]),
    .busy_west(west_events_q[8]),
    .busy_east(east_events_q[5])
  );

  hf_pipe #(.WIDTH(9), .STAGES(2)) u_west_events (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(west_events),
    .q(west_events_q)
  );

  hf_pipe #(.WIDTH(6), .STAGES(2)) u_east_events (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(east_events),
    .q(east_events_q)
  );

  hf_pipe #(.WIDTH(3 * N_ENG), .STAGES(2)) u_engine_events (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(engine_events),
    .q(engine_events_q)
  );

  // configuration towards the engines
  logic [CFG_AW+CFG_DW:0] cfg_beat;

  hf_pipe #(.WIDTH(CFG_AW + CFG_DW + 1), .STAGES(1)) u_cfg_pipe (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d({cfg_we, cfg_addr, cfg_wdata}),
    .q(cfg_beat)
  );

  // distributor at the west pins
  logic [N_ENG-1:0][1:0]     credit;
  logic [N_ENG-1:0][BUS_W-1:0] bus;
  logic                      dist_frame;
  logic [TAG_W+1:0]          dist_info;
  logic [1:0]                dist_close;
  logic [1:0][N_ENG-1:0]     dist_targets;
  logic [1:0][46:0]          dist_word;

  hf_distributor #(
    .FIFO_DEPTH(HIT_FIFO_DEPTH)
  ) u_distributor (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .hit0_data(hit0_data),
    .hit0_valid(hit0_valid),
    .hit0_ready(hit0_ready),
    .hit1_data(hit1_data),
    .hit1_valid(hit1_valid),
    .hit1_ready(hit1_ready),
    .enable(enable),
    .ovl_win(ovl_win),
    .lane_timeout(lane_timeout),
    .credit(credit),
    .bus_frame(dist_frame),
    .bus_info(dist_info),
    .bus_close(dist_close),
    .bus_targets(dist_targets),
    .bus_word(dist_word),
    .stat_hits(west_events[1:0]),
    .stat_stale(west_events[4:2]),
    .stat_slice(west_events[5]),
    .stat_timeout(west_events[6]),
    .stat_short(west_events[7]),
    .busy(west_events[8])
  );

  assign bus[0] = {dist_frame, dist_info, dist_close, dist_targets, dist_word};

  // hit bus stages, one beside each engine but the last
  for (genvar s = 1; s < N_ENG; s++) begin : g_bus_stage
    hf_pipe #(.WIDTH(BUS_W), .STAGES(1)) u_stage (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(bus[s-1]),
      .q(bus[s])
    );
  end

  // engine ports
  logic [N_ENG-1:0][LHIT_W-1:0] hin_data;
  logic [N_ENG-1:0]             hin_valid;
  logic [N_ENG-1:0]             hin_ready;
  logic [N_ENG-1:0][SEG_W-1:0]  seg_data;
  logic [N_ENG-1:0]             seg_valid;
  logic [N_ENG-1:0]             seg_last;
  logic [N_ENG-1:0]             seg_ready;
  logic [N_ENG-1:0]             eng_cfg_we;
  logic [N_ENG-1:0][CFG_AW-1:0] eng_cfg_addr;
  logic [N_ENG-1:0][CFG_DW-1:0] eng_cfg_wdata;
  logic [N_ENG-1:0]             stat_range_drop;
  logic [N_ENG-1:0]             stat_bin_full;
  logic [N_ENG-1:0]             stat_seg_drop;
  logic [N_ENG-1:0]             beat_valid;
  logic [N_ENG-1:0][SEG_W:0]    beat;
  logic [N_ENG-1:0]             beat_valid_east;
  logic [N_ENG-1:0][SEG_W:0]    beat_east;
  logic [N_ENG-1:0]             beat_taken;
  logic [N_ENG-1:0]             beat_credit;
  logic [N_ENG-1:0][1:0]        port_credit;

  for (genvar e = 0; e < N_ENG; e++) begin : g_port
    hf_engine_port #(
      .ENGINE(e),
      .FIFO_DEPTH(HIT_FIFO_DEPTH[e]),
      .SEG_CREDITS(SEG_QUEUE_DEPTH[e])
    ) u_port (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .scan_en(scan_en),
      .bus_close(bus[e][2*N_ENG+2*47 +: 2]),
      .bus_targets(bus[e][2*N_ENG+2*47-1 -: 2*N_ENG]),
      .bus_word(bus[e][2*47-1:0]),
      .credit(port_credit[e]),
      .hin_data(hin_data[e]),
      .hin_valid(hin_valid[e]),
      .hin_ready(hin_ready[e]),
      .seg_data(seg_data[e]),
      .seg_valid(seg_valid[e]),
      .seg_last(seg_last[e]),
      .seg_ready(seg_ready[e]),
      .beat_valid(beat_valid[e]),
      .beat(beat[e]),
      .beat_credit(beat_credit[e]),
      .cfg_we_in(cfg_beat[CFG_AW+CFG_DW]),
      .cfg_addr_in(cfg_beat[CFG_DW +: CFG_AW]),
      .cfg_wdata_in(cfg_beat[CFG_DW-1:0]),
      .cfg_we(eng_cfg_we[e]),
      .cfg_addr(eng_cfg_addr[e]),
      .cfg_wdata(eng_cfg_wdata[e]),
      .stat_range_drop(stat_range_drop[e]),
      .stat_bin_full(stat_bin_full[e]),
      .stat_seg_drop(stat_seg_drop[e]),
      .stat(engine_events[e])
    );

    // credits west, beats east and their credits west again
    if (e == 0) begin : g_near_west
      assign credit[e] = port_credit[e];
    end else begin : g_far_west
      hf_pipe #(.WIDTH(2), .STAGES(e)) u_credit_pipe (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(port_credit[e]),
        .q(credit[e])
      );
    end

    if (e == N_ENG - 1) begin : g_near_east
      assign {beat_valid_east[e], beat_east[e]} = {beat_valid[e], beat[e]};
      assign beat_credit[e] = beat_taken[e];
    end else begin : g_far_east
      hf_pipe #(.WIDTH(SEG_W + 2), .STAGES(N_ENG - 1 - e)) u_beat_pipe (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d({beat_valid[e], beat[e]}),
        .q({beat_valid_east[e], beat_east[e]})
      );

      hf_pipe #(.WIDTH(1), .STAGES(N_ENG - 1 - e)) u_beat_credit_pipe (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(beat_taken[e]),
        .q(beat_credit[e])
      );
    end
  end

  // quadrant engines
  quad_engine u_eng0 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hin_data(hin_data[0]),
    .hin_valid(hin_valid[0]),
    .hin_ready(hin_ready[0]),
    .seg_data(seg_data[0]),
    .seg_valid(seg_valid[0]),
    .seg_last(seg_last[0]),
    .seg_ready(seg_ready[0]),
    .cfg_we(eng_cfg_we[0]),
    .cfg_addr(eng_cfg_addr[0]),
    .cfg_wdata(eng_cfg_wdata[0]),
    .stat_range_drop(stat_range_drop[0]),
    .stat_bin_full(stat_bin_full[0]),
    .stat_seg_drop(stat_seg_drop[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 +: ENG_CHAINS]),
    .scan_out(scan_out[0 +: ENG_CHAINS])
  );

  quad_engine u_eng1 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hin_data(hin_data[1]),
    .hin_valid(hin_valid[1]),
    .hin_ready(hin_ready[1]),
    .seg_data(seg_data[1]),
    .seg_valid(seg_valid[1]),
    .seg_last(seg_last[1]),
    .seg_ready(seg_ready[1]),
    .cfg_we(eng_cfg_we[1]),
    .cfg_addr(eng_cfg_addr[1]),
    .cfg_wdata(eng_cfg_wdata[1]),
    .stat_range_drop(stat_range_drop[1]),
    .stat_bin_full(stat_bin_full[1]),
    .stat_seg_drop(stat_seg_drop[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[ENG_CHAINS +: ENG_CHAINS]),
    .scan_out(scan_out[ENG_CHAINS +: ENG_CHAINS])
  );

  quad_engine u_eng2 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hin_data(hin_data[2]),
    .hin_valid(hin_valid[2]),
    .hin_ready(hin_ready[2]),
    .seg_data(seg_data[2]),
    .seg_valid(seg_valid[2]),
    .seg_last(seg_last[2]),
    .seg_ready(seg_ready[2]),
    .cfg_we(eng_cfg_we[2]),
    .cfg_addr(eng_cfg_addr[2]),
    .cfg_wdata(eng_cfg_wdata[2]),
    .stat_range_drop(stat_range_drop[2]),
    .stat_bin_full(stat_bin_full[2]),
    .stat_seg_drop(stat_seg_drop[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * ENG_CHAINS +: ENG_CHAINS]),
    .scan_out(scan_out[2 * ENG_CHAINS +: ENG_CHAINS])
  );

  quad_engine u_eng3 (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hin_data(hin_data[3]),
    .hin_valid(hin_valid[3]),
    .hin_ready(hin_ready[3]),
    .seg_data(seg_data[3]),
    .seg_valid(seg_valid[3]),
    .seg_last(seg_last[3]),
    .seg_ready(seg_ready[3]),
    .cfg_we(eng_cfg_we[3]),
    .cfg_addr(eng_cfg_addr[3]),
    .cfg_wdata(eng_cfg_wdata[3]),
    .stat_range_drop(stat_range_drop[3]),
    .stat_bin_full(stat_bin_full[3]),
    .stat_seg_drop(stat_seg_drop[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * ENG_CHAINS +: ENG_CHAINS]),
    .scan_out(scan_out[3 * ENG_CHAINS +: ENG_CHAINS])
  );

  // segment collector and memory
  logic                  list_valid;
  logic                  list_mem;
  logic [N_ENG-1:0][6:0] list_count;
  logic                  list_seg_drop;
  logic                  list_bin_full;
  logic [3:0]            list_seq;
  logic                  list_take;
  logic [1:0]            mem_release;
  logic                  rd_req;
  logic                  rd_mem;
  logic [7:0]            rd_addr;
  logic [1:0]            sm_men;
  logic [1:0]            sm_wen;
  logic [1:0]            sm_ren;
  logic [1:0][7:0]       sm_addr;
  logic [SMEM_W-1:0]     sm_din;
  logic [1:0][SMEM_W-1:0] sm_dout;
  logic                  list_closed;

  hf_seg_collector #(
    .QUEUE_DEPTH(SEG_QUEUE_DEPTH)
  ) u_collector (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid_east),
    .beat(beat_east),
    .beat_taken(beat_taken),
    .list_valid(list_valid),
    .list_mem(list_mem),
    .list_count(list_count),
    .list_seg_drop(list_seg_drop),
    .list_bin_full(list_bin_full),
    .list_seq(list_seq),
    .list_take(list_take),
    .mem_release(mem_release),
    .rd_req(rd_req),
    .rd_mem(rd_mem),
    .rd_addr(rd_addr),
    .sm_men(sm_men),
    .sm_wen(sm_wen),
    .sm_ren(sm_ren),
    .sm_addr(sm_addr),
    .sm_din(sm_din),
    .stat_seg(east_events[0]),
    .stat_drop(east_events[1]),
    .list_closed(list_closed)
  );

  hf_sram_256x32 u_sm0 (
    .clk(clk_core),
    .men(sm_men[0]),
    .wen(sm_wen[0]),
    .ren(sm_ren[0]),
    .addr(sm_addr[0]),
    .din(sm_din),
    .dout(sm_dout[0])
  );

  hf_sram_256x32 u_sm1 (
    .clk(clk_core),
    .men(sm_men[1]),
    .wen(sm_wen[1]),
    .ren(sm_ren[1]),
    .addr(sm_addr[1]),
    .din(sm_din),
    .dout(sm_dout[1])
  );

  // chaining
  logic                         copy_req;
  logic                         copy_ready;
  logic [N_CHAINS-1:0][25:0]    tracks;
  logic [4:0]                   n_tracks;
  logic                         copy_seg_drop;
  logic                         copy_chain_ovf;
  logic                         copy_bin_full;
  logic [3:0]                   copy_seq;
  logic                         chain_busy;
  logic                         output_busy;

  hf_chain u_chain (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .list_valid(list_valid),
    .list_mem(list_mem),
    .list_count(list_count),
    .list_seg_drop(list_seg_drop),
    .list_bin_full(list_bin_full),
    .list_seq(list_seq),
    .list_take(list_take),
    .mem_release(mem_release),
    .rd_req(rd_req),
    .rd_mem(rd_mem),
    .rd_addr(rd_addr),
    .sm_dout(sm_dout),
    .col_angle(col_angle),
    .tol_ang(tol_ang),
    .tol_d(tol_d),
    .slope(slope),
    .copy_req(copy_req),
    .copy_ready(copy_ready),
    .tracks(tracks),
    .n_tracks(n_tracks),
    .copy_seg_drop(copy_seg_drop),
    .copy_chain_ovf(copy_chain_ovf),
    .copy_bin_full(copy_bin_full),
    .copy_seq(copy_seq),
    .stat_ovf(east_events[2]),
    .busy(chain_busy)
  );

  // track output at the east pins; the close is taken where it enters the
  // last engine's port
  logic             east_frame;
  logic [TAG_W+1:0] east_info;

  assign east_frame = bus[N_ENG-1][BUS_W-1];
  assign east_info = bus[N_ENG-1][BUS_W-2 -: TAG_W + 2];

  hf_track_out u_track_out (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .close_valid(east_frame),
    .close_info(east_info),
    .out_lat(out_lat),
    .list_closed(list_closed),
    .copy_req(copy_req),
    .copy_ready(copy_ready),
    .tracks(tracks),
    .n_tracks(n_tracks),
    .copy_seg_drop(copy_seg_drop),
    .copy_chain_ovf(copy_chain_ovf),
    .copy_bin_full(copy_bin_full),
    .copy_seq(copy_seq),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_sof(trk_sof),
    .stat_late(east_events[3]),
    .stat_track(east_events[4]),
    .busy(output_busy)
  );

  assign east_events[5] = chain_busy || output_busy;

  assign scan_out[SCAN_W-1:N_ENG*ENG_CHAINS] = '0;

endmodule
