module hf_engine_port
  import hf_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int FIFO_DEPTH = 16,
  parameter int SEG_CREDITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // hit bus
  input  logic [1:0]            bus_close,
  input  logic [1:0][N_ENG-1:0] bus_targets,
  input  logic [1:0][46:0]      bus_word,
  output logic [1:0]            credit,

  // engine hit port
  output logic [LHIT_W-1:0]     hin_data,
  output logic                  hin_valid,
  input  logic                  hin_ready,

  // engine segment port, and beats east to the collector
  input  logic [SEG_W-1:0]      seg_data,
  input  logic                  seg_valid,
  input  logic                  seg_last,
  output logic                  seg_ready,
  output logic                  beat_valid,
  output logic [SEG_W:0]        beat,
  input  logic                  beat_credit,

  // configuration
  input  logic                  cfg_we_in,
  input  logic [CFG_AW-1:0]     cfg_addr_in,
  input  logic [CFG_DW-1:0]     cfg_wdata_in,
  output logic                  cfg_we,
  output logic [CFG_AW-1:0]     cfg_addr,
  output logic [CFG_DW-1:0]     cfg_wdata,

  // events
  input  logic                  stat_range_drop,
  input  logic                  stat_bin_full,
  input  logic                  stat_seg_drop,
  output logic [2:0]            stat
);

  localparam int ENTRY_BITS = 49;
  localparam int MARK_W = $clog2(FIFO_DEPTH + 1);

  // one FIFO for each lane; entry is {close, hit, word}. A lane 1 entry also
  // holds the count of lane 0 pushes up to and including its own cycle, so
  // that the merge keeps the order of the hit bus: of two words pushed in one
  // cycle, lane 0's goes first.
  logic [1:0]                 push;
  logic [1:0]                 head_valid;
  logic [1:0][ENTRY_BITS-1:0] head;
  logic [1:0]                 pop;
  logic [MARK_W-1:0]          lead_pushed;
  logic [MARK_W-1:0]          lead_popped;
  logic [MARK_W-1:0]          push_mark;
  logic [MARK_W-1:0]          head_mark;

  assign push[0] = bus_targets[0][ENGINE] || bus_close[0];
  assign push[1] = bus_targets[1][ENGINE] || bus_close[1];
  assign push_mark = lead_pushed + MARK_W'(push[0]);

  hf_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push[0]),
    .push_data({bus_close[0], bus_targets[0][ENGINE], bus_word[0]}),
    .pop(pop[0]),
    .head_valid(head_valid[0]),
    .head_data(head[0])
  );

  hf_fifo #(
    .WIDTH(MARK_W + ENTRY_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push[1]),
    .push_data({push_mark, bus_close[1], bus_targets[1][ENGINE], bus_word[1]}),
    .pop(pop[1]),
    .head_valid(head_valid[1]),
    .head_data({head_mark, head[1]})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_pushed <= '0;
      lead_popped <= '0;
    end else begin
      lead_pushed <= push_mark;
      lead_popped <= lead_popped + MARK_W'(pop[0]);
    end
  end

  // rotation into this engine's frame, 17-bit signed
  logic [1:0][COORD_W-1:0] local_x;
  logic [1:0][COORD_W-1:0] local_y;

  for (genvar l = 0; l < 2; l++) begin : g_rotate
    logic signed [COORD_W-1:0] x;
    logic signed [COORD_W-1:0] y;

    assign x = {head[l][15], head[l][15:0]};
    assign y = {head[l][31], head[l][31:16]};

    if (ENGINE == 0) begin : g_q0
      assign local_x[l] = x;
      assign local_y[l] = y;
    end else if (ENGINE == 1) begin : g_q1
      assign local_x[l] = y;
      assign local_y[l] = -x;
    end else if (ENGINE == 2) begin : g_q2
      assign local_x[l] = -x;
      assign local_y[l] = -y;
    end else begin : g_q3
      assign local_x[l] = -y;
      assign local_y[l] = x;
    end
  end

  // lane 0 entries still ahead of lane 1's head; every one of them is in
  // lane 0's FIFO, so the count never reaches 2^MARK_W
  logic [MARK_W-1:0] lead_ahead;
  logic              lead_first;

  assign lead_ahead = head_mark - lead_popped;
  assign lead_first = (lead_ahead != '0);

  // merge in bus order. A close waits for the close of the other lane and
  // then leaves once, with the oldest next-slice hit when that hit is at the
  // head of a FIFO. That holds for the older close's own hit, and for the
  // younger close's hit when no lane 0 entry lies between the two closes;
  // otherwise the close leaves alone.
  logic [1:0] at_close;
  logic [1:0] plain;
  logic [1:0] has_hit;
  logic [1:0] close_taken;
  logic       load;
  logic       both_plain;
  logic       both_close;
  logic       close_pick;
  logic       close_hit;
  logic       pick;
  logic       emit;
  logic       emit_close;
  logic       emit_hit;

  assign has_hit[0] = head[0][47];
  assign has_hit[1] = head[1][47];
  assign at_close[0] = head_valid[0] && head[0][48] && !close_taken[0];
  assign at_close[1] = head_valid[1] && head[1][48] && !close_taken[1];
  assign plain[0] = head_valid[0] && !at_close[0];
  assign plain[1] = head_valid[1] && !at_close[1];
  assign both_plain = plain[0] && plain[1];
  assign both_close = at_close[0] && at_close[1];
  assign load = !hin_valid || hin_ready;

  always_comb begin
    if (lead_first) begin
      close_pick = !has_hit[0];
      close_hit = has_hit[0] || (has_hit[1] && lead_ahead == MARK_W'(1));
    end else begin
      close_pick = has_hit[1] || !has_hit[0];
      close_hit = has_hit[0] || has_hit[1];
    end
  end

  always_comb begin
    if (both_plain) begin
      pick = !lead_first;
    end else if (plain[0] || plain[1]) begin
      pick = plain[1];
    end else begin
      pick = close_pick;
    end
  end

  assign emit_close = both_close;
  assign emit = load && (plain[0] || plain[1] || both_close);
  assign emit_hit = !emit_close || close_hit;
  assign pop[0] = emit && ((pick == 1'b0 && emit_hit) || (emit_close && !has_hit[0]));
  assign pop[1] = emit && ((pick == 1'b1 && emit_hit) || (emit_close && !has_hit[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_taken <= '0;
      hin_valid <= 1'b0;
      hin_data <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (pop[l]) begin
          close_taken[l] <= 1'b0;
        end else if (emit && emit_close) begin
          close_taken[l] <= 1'b1;
        end
      end
      hin_valid <= emit || (hin_valid && !hin_ready);
      if (emit) begin
        hin_data <= {emit_close, emit_hit, pick, head[pick][46:32], local_y[pick], local_x[pick]};
      end
    end
  end

  // credits back to the distributor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= pop;
    end
  end

  // segment port, with credits for this engine's queue in the collector
  logic [$clog2(SEG_CREDITS+1)-1:0] seg_credits;
  logic [$clog2(SEG_CREDITS+1)-1:0] seg_credits_next;
  logic take;

  assign take = seg_valid && seg_ready;
  assign seg_credits_next = seg_credits - {{($clog2(SEG_CREDITS+1)-1){1'b0}}, take}
                          + {{($clog2(SEG_CREDITS+1)-1){1'b0}}, beat_credit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_credits <= ($clog2(SEG_CREDITS+1))'(SEG_CREDITS);
      seg_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat <= '0;
    end else begin
      seg_credits <= seg_credits_next;
      seg_ready <= (seg_credits_next != '0);
      beat_valid <= take;
      beat <= {seg_last, seg_data};
    end
  end

  // configuration and event registers beside the engine's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      stat <= '0;
    end else begin
      cfg_we <= cfg_we_in;
      cfg_addr <= cfg_addr_in;
      cfg_wdata <= cfg_wdata_in;
      stat <= {stat_seg_drop, stat_bin_full, stat_range_drop};
    end
  end

  // lane 1's head waits only for lane 0 entries that are in the FIFO, and a
  // close left behind by the other lane's close always carries a hit
  lead_in_fifo: assert property (@(posedge clk) disable iff (!rst_n)
    head_valid[1] |-> lead_ahead <= MARK_W'(lead_pushed - lead_popped));
  taken_has_hit: assert property (@(posedge clk) disable iff (!rst_n)
    (close_taken & ~(head_valid & has_hit)) == 2'b00);

endmodule
