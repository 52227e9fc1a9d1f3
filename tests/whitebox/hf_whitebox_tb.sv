`timescale 1ns/1ps

module hf_whitebox_tb;

  import hf_pkg::*;
  import hf_model_pkg::*;
  import hf_tb_pkg::*;

  real    period_ns = 8.695;
  string  test;
  int     bits;
  longint max_cycles = 400000;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [HIT_W-1:0] hit0_data = '0;
  logic [HIT_W-1:0] hit1_data = '0;
  logic             hit0_valid = 1'b0;
  logic             hit1_valid = 1'b0;
  wire              hit0_ready;
  wire              hit1_ready;
  wire [TRK_W-1:0]  trk_data;
  wire              trk_valid;
  wire              trk_sof;
  logic [11:0]      apb_paddr = '0;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [31:0]      apb_pwdata = '0;
  wire [31:0]       apb_prdata;
  wire              apb_pready;
  wire              apb_pslverr;
  wire [SCAN_W-1:0] scan_out;

  helix_finder dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hit0_data(hit0_data),
    .hit0_valid(hit0_valid),
    .hit0_ready(hit0_ready),
    .hit1_data(hit1_data),
    .hit1_valid(hit1_valid),
    .hit1_ready(hit1_ready),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_sof(trk_sof),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_W{1'b0}}),
    .scan_out(scan_out)
  );

  // clocks
  initial forever #(period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #12.5 pclk = ~pclk;
  end

  int       errors = 0;
  longint   cycle = 0;
  hf_model  mdl;
  hf_tb_rng rng;
  hf_tb_gen gen;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // lanes and model, every clk_core edge
  typedef struct {
    logic [HIT_W-1:0] data;
    int               gap;
  } lane_item_t;

  lane_item_t lane_q[2][$];

  always @(posedge clk_core) begin
    bit               accepted[2];
    logic [HIT_W-1:0] data[2];
    cycle++;
    if (cycle > max_cycles) begin
      fail("watchdog: cycle limit reached");
      $display("whitebox %s: FAIL (cycle limit)", test);
      $finish;
    end
    data[0] = hit0_data;
    data[1] = hit1_data;
    accepted[0] = hit0_valid && hit0_ready;
    accepted[1] = hit1_valid && hit1_ready;
    mdl.accept_edge(accepted, data, cycle);
    for (int l = 0; l < 2; l++)
      if (accepted[l] && lane_q[l].size() > 0)
        void'(lane_q[l].pop_front());
    mdl.advance(cycle);
    while (mdl.frames.size() > 0 && mdl.frames[0].due + 16 < cycle)
      void'(mdl.frames.pop_front());

    for (int l = 0; l < 2; l++) begin
      logic             valid;
      logic [HIT_W-1:0] next;
      valid = 1'b0;
      next = '0;
      if (rst_n && lane_q[l].size() > 0) begin
        if (lane_q[l][0].gap > 0)
          lane_q[l][0].gap--;
        else begin
          valid = 1'b1;
          next = lane_q[l][0].data;
        end
      end
      if (l == 0) begin
        hit0_valid <= valid;
        hit0_data <= next;
      end else begin
        hit1_valid <= valid;
        hit1_data <= next;
      end
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %03h never ended", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // writes that the register map accepts, applied to the model as well
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit err;
    int k;
    apb_access(1'b1, addr, data, unused, err);
    if (err)
      fail($sformatf("write %03h = %08h ended with pslverr", addr, data));
    if (addr == REG_CTRL && data[1])
      mdl.clear_counters();
    else if (addr == REG_OUT_LAT)
      mdl.cfg.out_lat = int'(data[10:0]);
    else if (addr == REG_LANE_TIMEOUT)
      mdl.cfg.lane_timeout = int'(data[15:0]);
    else if (addr == REG_CHAIN_TOL) begin
      mdl.cfg.tol_ang = int'(data[7:0]);
      mdl.cfg.tol_d = int'(data[15:8]);
      mdl.cfg.slope = int'(data[21:16]);
    end else if (addr == REG_D_OFF)
      mdl.cfg.eng.d_off = int'(data[15:0]);
    else if (addr == REG_D_SHIFT)
      mdl.cfg.eng.d_shift = int'(data[3:0]);
    else if (addr >= REG_COL_BASE && addr < REG_COL_BASE + 8 * N_COL) begin
      k = (int'(addr) - REG_COL_BASE) / 8;
      if (addr[2])
        mdl.cfg.angle[k] = int'(data[10:0]);
      else begin
        mdl.cfg.eng.c[k] = hf_sext(longint'(data[9:0]), 10);
        mdl.cfg.eng.s[k] = hf_sext(longint'(data[25:16]), 10);
      end
    end else if (addr != REG_CTRL)
      fail($sformatf("test sequence: write to %03h not modelled", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit err;
    apb_access(1'b0, addr, 32'd0, value, err);
    if (err)
      fail($sformatf("read %03h ended with pslverr", addr));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // the last slice closes, the disable then closes the marker slice that the
  // ending words opened, well before c_prev + SLICE_MIN so that its close edge
  // is exact, and BUSY falls once its frame is out
  task automatic quiesce();
    logic [31:0] status;
    int guard;
    while (lane_q[0].size() > 0 || lane_q[1].size() > 0)
      @(posedge clk_core);
    guard = 0;
    while (mdl.any_ended && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    if (mdl.any_ended)
      fail("last slice never closed");
    reg_write(REG_CTRL, 32'h0);
    if (mdl.open && !(mdl.have_last && cycle + 1 < mdl.last_close + SLICE_MIN))
      fail("test sequence: disable with an open slice after c_prev + SLICE_MIN");
    mdl.disable_block(cycle);
    while (mdl.frames.size() > 0)
      @(posedge clk_core);
    for (int polls = 0; polls < 200; polls++) begin
      reg_read(REG_STATUS, status);
      if (!status[1])
        break;
    end
    if (status[1])
      fail("STATUS.BUSY stayed high");
  endtask

  task automatic core_reset();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    mdl.reset();
    mdl.cfg = hf_config_reset();
    lane_q[0].delete();
    lane_q[1].delete();
    wait_cycles(3);
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  // lane words
  task automatic push_word(int lane, logic [HIT_W-1:0] data, int gap = 0);
    lane_item_t item;
    item.data = data;
    item.gap = gap;
    lane_q[lane].push_back(item);
  endtask

  // a slice's hits on both lanes; a lane without hits sends a marker
  task automatic push_slice(hf_tb_slice slice, int tag, bit silent1 = 1'b0);
    gen.note(slice, tag);
    for (int l = 0; l < 2; l++) begin
      if (l == 1 && silent1)
        continue;
      if (slice.lane_hits[l].size() == 0)
        push_word(l, hf_marker_word(tag));
      for (int i = 0; i < slice.lane_hits[l].size(); i++)
        push_word(l, hf_hit_word(slice.lane_hits[l][i].x, slice.lane_hits[l][i].y,
                                 slice.lane_hits[l][i].layer, tag));
    end
  endtask

  // a hit near the beam axis, which the map drops as out of range
  task automatic push_near(int lane, int i, int tag);
    int x;
    int y;
    x = 40 + (i * 7) % 300;
    y = 30 + (i * 13) % 200;
    if (i % 4 == 1 || i % 4 == 2)
      x = -x;
    if (i % 4 >= 2)
      y = -y;
    push_word(lane, hf_hit_word(x, y, i % 16, tag));
  endtask

  // counters in register order
  localparam int N_CNT = N_COUNTERS;
  string cnt_name [N_CNT] = '{"CNT_HITS", "CNT_SLICES", "CNT_RANGE_DROP", "CNT_BIN_FULL", "CNT_SEG",
                              "CNT_SEG_DROP", "CNT_CHAIN_OVF", "CNT_LATE", "CNT_TIMEOUT", "CNT_SHORT",
                              "CNT_STALE", "CNT_TRACKS"};

  // the counter flops take the preset between two edges; release leaves it
  // in place until the next edge
  logic [31:0] preset_value [N_CNT];

  task automatic preset_counters(logic [31:0] value[N_CNT], bit apply[N_CNT]);
    preset_value = value;
    @(negedge clk_core);
    if (apply[CNT_HITS]) force dut.u_regfile.u_cnt_hits.value = preset_value[CNT_HITS];
    if (apply[CNT_SLICES]) force dut.u_regfile.u_cnt_slices.value = preset_value[CNT_SLICES];
    if (apply[CNT_RANGE_DROP]) force dut.u_regfile.u_cnt_range.value = preset_value[CNT_RANGE_DROP];
    if (apply[CNT_BIN_FULL]) force dut.u_regfile.u_cnt_bin_full.value = preset_value[CNT_BIN_FULL];
    if (apply[CNT_SEG]) force dut.u_regfile.u_cnt_seg.value = preset_value[CNT_SEG];
    if (apply[CNT_SEG_DROP]) force dut.u_regfile.u_cnt_seg_drop.value = preset_value[CNT_SEG_DROP];
    if (apply[CNT_CHAIN_OVF]) force dut.u_regfile.u_cnt_chain_ovf.value = preset_value[CNT_CHAIN_OVF];
    if (apply[CNT_LATE]) force dut.u_regfile.u_cnt_late.value = preset_value[CNT_LATE];
    if (apply[CNT_TIMEOUT]) force dut.u_regfile.u_cnt_timeout.value = preset_value[CNT_TIMEOUT];
    if (apply[CNT_SHORT]) force dut.u_regfile.u_cnt_short.value = preset_value[CNT_SHORT];
    if (apply[CNT_STALE]) force dut.u_regfile.u_cnt_stale.value = preset_value[CNT_STALE];
    if (apply[CNT_TRACKS]) force dut.u_regfile.u_cnt_tracks.value = preset_value[CNT_TRACKS];
    #(period_ns * 0.1);
    release dut.u_regfile.u_cnt_hits.value;
    release dut.u_regfile.u_cnt_slices.value;
    release dut.u_regfile.u_cnt_range.value;
    release dut.u_regfile.u_cnt_bin_full.value;
    release dut.u_regfile.u_cnt_seg.value;
    release dut.u_regfile.u_cnt_seg_drop.value;
    release dut.u_regfile.u_cnt_chain_ovf.value;
    release dut.u_regfile.u_cnt_late.value;
    release dut.u_regfile.u_cnt_timeout.value;
    release dut.u_regfile.u_cnt_short.value;
    release dut.u_regfile.u_cnt_stale.value;
    release dut.u_regfile.u_cnt_tracks.value;
  endtask

  // every counter over APB against a value
  task automatic expect_counters(string when, logic [31:0] want[N_CNT], bit check[N_CNT],
                                 output logic [31:0] seen[N_CNT]);
    for (int i = 0; i < N_CNT; i++) begin
      reg_read(12'(REG_CNT_BASE + 4 * i), seen[i]);
      if (check[i] && seen[i] !== want[i])
        fail($sformatf("%s: %s reads %08h, want %08h", when, cnt_name[i], seen[i], want[i]));
    end
  endtask

  // scenarios; each leaves the block disabled and idle
  int next_tag = 100;

  // full bins, hits near the axis, chain overflow, short slices, time-outs
  // and stale words. Zero columns of distinct angle codes give each group of
  // fourteen layers over seven bins one segment a column, and a chaining
  // tolerance of 0 keeps every segment in a chain of its own, so that each
  // such slice has 48 segments and 32 find no free chain.
  task automatic scenario_events();
    hf_tb_slice slice;
    int layers[$];
    int stale_tag;
    int closes;
    reg_write(REG_CHAIN_TOL, 32'h0);
    reg_write(REG_D_OFF, 32'd0);
    reg_write(REG_D_SHIFT, 32'd0);
    for (int k = 0; k < N_COL; k++) begin
      reg_write(12'(REG_COL_BASE + 8 * k), 32'h0000_0000);
      reg_write(12'(REG_COL_BASE + 8 * k + 4), 32'(5 * k));
    end
    reg_write(REG_LANE_TIMEOUT, 32'd600);
    reg_write(REG_CTRL, 32'h1);
    closes = mdl.n_slices;

    slice = new(mdl.cfg.ovl_win);
    for (int e = 0; e < N_ENG; e++)
      void'(gen.add_crowded(slice, e, 25 + 10 * e, 6, e % 2));
    push_slice(slice, next_tag);
    for (int i = 0; i < 12; i++)
      push_near(i % 2, i, next_tag);
    next_tag++;

    gen.layer_list(layers, 16'h0180);
    for (int s = 0; s < 2; s++) begin
      slice = new(mdl.cfg.ovl_win);
      for (int e = 0; e < N_ENG; e++)
        for (int g = 0; g < 15 / N_COL; g++)
          if (!gen.add_cluster(slice, e, 20 + 12 * g, '{2, 2, 2, 2, 2, 2, 2}, layers, 2))
            fail("event generator: distinct segments for the chain overflow");
      push_slice(slice, next_tag);
      next_tag++;
    end

    for (int s = 0; s < 3; s++) begin
      slice = new(mdl.cfg.ovl_win);
      for (int i = 0; i < 20; i++)
        void'(gen.add_noise(slice, i % 2, i % 4));
      push_slice(slice, next_tag);
      next_tag++;
    end

    // lane 1 falls silent, so that the last slice above and the three below
    // close by the time-out; its words of stale_tag then come after the open slice's
    stale_tag = next_tag;
    for (int s = 0; s < 3; s++) begin
      slice = new(mdl.cfg.ovl_win);
      for (int i = 0; i < 10; i++)
        void'(gen.add_noise(slice, 0, i % 4));
      push_slice(slice, next_tag, 1'b1);
      next_tag++;
    end
    push_word(0, hf_marker_word(next_tag));
    while (mdl.n_slices < closes + 9 || lane_q[0].size() > 0)
      @(posedge clk_core);
    wait_cycles(50);
    for (int i = 0; i < 4; i++)
      push_word(1, (i % 2 == 0) ? hf_hit_word(12000, 9000 + 100 * i, i, stale_tag)
                                : hf_marker_word(stale_tag));
    slice = new(mdl.cfg.ovl_win);
    for (int i = 0; i < 10; i++)
      void'(gen.add_noise(slice, 1, i % 4));
    push_slice(slice, next_tag);
    next_tag++;
    push_word(0, hf_marker_word(next_tag));
    push_word(1, hf_marker_word(next_tag));
    next_tag++;
    quiesce();
  endtask

  // a flood of segments from engine 2 with columns 0 and 1 at zero, so that
  // more than 64 are dropped in the engine or at the full list
  task automatic scenario_flood();
    hf_tb_slice slice;
    int lx;
    int ly;
    int x;
    int y;
    for (int k = 0; k < N_COL; k++) begin
      reg_write(12'(REG_COL_BASE + 8 * k), (k < 2) ? 32'd0 : {6'd0, 10'h3ff, 6'd0, 10'h3ff});
      reg_write(12'(REG_COL_BASE + 8 * k + 4), (k == 0) ? 32'd0 : (k == 1) ? 32'd64 : 32'(600 + 100 * k));
    end
    reg_write(REG_D_OFF, 32'd0);
    reg_write(REG_D_SHIFT, 32'd0);
    reg_write(REG_CTRL, 32'h1);
    for (int s = 0; s < 2; s++) begin
      slice = new(mdl.cfg.ovl_win);
      for (int b = 8; b <= 119; b++)
        for (int i = 0; i < 4; i++) begin
          real alpha;
          real r;
          alpha = hf_tb_bin_angle(b, (real'(i) + 0.5) / 4.0);
          r = 6000.0 + 1500.0 * i;
          lx = int'(r * $cos(alpha));
          ly = int'(r * $sin(alpha));
          hf_tb_unrotate(2, lx, ly, x, y);
          if (hf_bin(lx, ly) == b && slice.fits(x, y))
            slice.add(0, x, y, 4 * (b % 4) + i);
        end
      for (int i = 0; i < 40; i++)
        void'(gen.add_noise(slice, 1, (i % 2 == 0) ? 0 : 1));
      push_slice(slice, next_tag);
      next_tag++;
    end
    push_word(0, hf_marker_word(next_tag));
    push_word(1, hf_marker_word(next_tag));
    next_tag++;
    quiesce();
  endtask

  // every frame late at a latency below OUT_LAT_LATE
  task automatic scenario_late();
    hf_tb_slice slice;
    reg_write(REG_OUT_LAT, 32'd100);
    reg_write(REG_CTRL, 32'h1);
    for (int s = 0; s < 4; s++) begin
      slice = new(mdl.cfg.ovl_win);
      for (int i = 0; i < 30; i++)
        void'(gen.add_noise(slice, i % 2, i % 4));
      push_slice(slice, next_tag);
      next_tag++;
    end
    push_word(0, hf_marker_word(next_tag));
    push_word(1, hf_marker_word(next_tag));
    next_tag++;
    quiesce();
  endtask

  // carry check
  localparam int N_SCENARIOS = 3;
  string scenario_name [N_SCENARIOS] = '{"events", "flood", "late"};

  // counters carried past the boundary by three events or more and compared, in this fill
  bit carried[N_CNT];

  // one scenario after a core reset, with every counter but those it must
  // leave alone preset to the low bits at 2^bits - 2 and the bytes above at
  // fill; each is read over APB after the scenario, then cleared
  task automatic carry_round(int scenario, logic [7:0] fill);
    logic [31:0] preset[N_CNT];
    logic [31:0] want[N_CNT];
    logic [31:0] seen[N_CNT];
    logic [31:0] zero[N_CNT];
    bit          apply[N_CNT];
    bit          check[N_CNT];
    longint      base[N_CNT];
    longint      events[N_CNT];
    longint      emitted_base;
    logic [31:0] low;
    string       when;

    core_reset();
    when = $sformatf("2^%0d fill %02h %s", bits, fill, scenario_name[scenario]);
    for (int i = 0; i < N_CNT; i++) begin
      zero[i] = '0;
      check[i] = 1'b1;
    end
    expect_counters({when, " after reset"}, zero, check, seen);

    low = (bits == 32) ? 32'hffff_fffe : ((32'd1 << bits) - 32'd2);
    for (int i = 0; i < N_CNT; i++) begin
      preset[i] = (bits == 32) ? low : ({4{fill}} & ~((32'd1 << bits) - 32'd1)) | low;
      // the flood's drops are known only as emitted less written segments
      apply[i] = !(scenario == 1 && i == CNT_SEG);
      base[i] = mdl.count[i];
    end
    emitted_base = mdl.seg_emitted;
    preset_counters(preset, apply);

    case (scenario)
      0: scenario_events();
      1: scenario_flood();
      default: scenario_late();
    endcase

    for (int i = 0; i < N_CNT; i++) begin
      events[i] = mdl.count[i] - base[i];
      check[i] = mdl.count_known[i];
    end
    for (int i = 0; i < N_CNT; i++) begin
      reg_read(12'(REG_CNT_BASE + 4 * i), seen[i]);
      if (i == CNT_SEG_DROP && !check[i] && !apply[CNT_SEG] && mdl.seg_emitted_known) begin
        events[i] = mdl.seg_emitted - emitted_base - longint'(seen[CNT_SEG]);
        check[i] = 1'b1;
      end
      want[i] = apply[i] ? 32'((longint'(preset[i]) + events[i] > 64'hffff_ffff) ? 64'hffff_ffff
                                                                               : longint'(preset[i]) + events[i])
                       : 32'(events[i]);
      if (check[i] && seen[i] !== want[i])
        fail($sformatf("%s: %s reads %08h after %0d events from %08h, want %08h", when,
                       cnt_name[i], seen[i], events[i], preset[i], want[i]));
      if (check[i] && apply[i] && events[i] >= 3)
        carried[i] = 1'b1;
      $display("carry %s %s preset %08h events %6d read %08h want %08h %s", when, cnt_name[i],
               apply[i] ? preset[i] : 32'd0, events[i], seen[i], want[i],
               !check[i] ? "not predicted" : (seen[i] === want[i]) ? "ok" : "MISMATCH");
    end

    // CLEAR from the preset values
    reg_write(REG_CTRL, 32'h2);
    for (int i = 0; i < N_CNT; i++)
      check[i] = 1'b1;
    expect_counters({when, " after CLEAR"}, zero, check, seen);
  endtask

  task automatic test_carry();
    logic [7:0] fills[$];
    int errors_before;
    fills.push_back(8'h00);
    if (bits < 32)
      fills.push_back(8'hfe);
    errors_before = errors;
    foreach (fills[f]) begin
      foreach (carried[i])
        carried[i] = 1'b0;
      for (int s = 0; s < N_SCENARIOS; s++)
        carry_round(s, fills[f]);
      foreach (carried[i])
        if (!carried[i])
          fail($sformatf("%s not carried past 2^%0d from fill %02h by three events or more",
                         cnt_name[i], bits, fills[f]));
    end
    $display("counter carry 2^%0d: %0d counters, %0d presets each, %0d errors: %s", bits, N_CNT,
             fills.size(), errors - errors_before, (errors == errors_before) ? "PASS" : "FAIL");
  endtask

  // slices in which each lane takes more than 2048 hits, most of them near
  // the axis so that the map drops them, so that hit indices wrap into the
  // stored ids
  task automatic test_index_wrap();
    hf_tb_slice slice;
    int n_near[2];
    core_reset();
    reg_write(REG_CTRL, 32'h1);
    n_near = '{2050, 2100};
    for (int s = 0; s < 2; s++) begin
      slice = new(mdl.cfg.ovl_win);
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < 30; i++)
          void'(gen.add_noise(slice, l, (i + s) % 4));
        for (int i = 0; i < slice.lane_hits[l].size(); i++)
          push_word(l, hf_hit_word(slice.lane_hits[l][i].x, slice.lane_hits[l][i].y,
                                   slice.lane_hits[l][i].layer, next_tag));
        for (int i = 0; i < n_near[l] + 7 * s; i++)
          push_near(l, i, next_tag);
        slice.lane_hits[l].delete();
        for (int i = 0; i < 60; i++)
          void'(gen.add_noise(slice, l, (i + l) % 4));
        for (int i = 0; i < slice.lane_hits[l].size(); i++)
          push_word(l, hf_hit_word(slice.lane_hits[l][i].x, slice.lane_hits[l][i].y,
                                   slice.lane_hits[l][i].layer, next_tag));
      end
      next_tag++;
    end
    push_word(0, hf_marker_word(next_tag));
    push_word(1, hf_marker_word(next_tag));
    next_tag++;
    quiesce();
    if (mdl.count[CNT_HITS] < 2 * 2 * 2048)
      fail($sformatf("test sequence: %0d hits, want more than 2048 a lane and slice", mdl.count[CNT_HITS]));
    $display("whitebox index_wrap: %0d hits in %0d slices, %0d errors: %s", mdl.count[CNT_HITS],
             mdl.n_slices, errors, (errors == 0) ? "PASS" : "FAIL");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "carry";
    if (!$value$plusargs("bits=%d", bits))
      bits = 8;
    rng = new(longint'(bits) + 7);
    mdl = new();
    gen = new(mdl, rng);

    // both resets fall just after time zero, so the reset synchronisers clear before the first clock edge
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(10 * period_ns - 1.0);
    presetn = 1'b1;
    #(3 * period_ns);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);

    if (test == "carry" && (bits == 8 || bits == 16 || bits == 24 || bits == 32))
      test_carry();
    else if (test == "index_wrap")
      test_index_wrap();
    else
      fail($sformatf("unknown run %s with bits %0d", test, bits));
    errors += gen.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("whitebox %s: %s", test, (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
