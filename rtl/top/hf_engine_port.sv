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

  // one FIFO for each lane; entry is {close, hit, word}
  logic [1:0]                 head_valid;
  logic [1:0][ENTRY_BITS-1:0] head;
  logic [1:0]                 pop;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    hf_fifo #(
      .WIDTH(ENTRY_BITS),
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(bus_targets[l][ENGINE] || bus_close[l]),
      .push_data({bus_close[l], bus_targets[l][ENGINE], bus_word[l]}),
      .pop(pop[l]),
      .head_valid(head_valid[l]),
      .head_data(head[l])
    );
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

  // merge: a close waits for the close of the other lane, then leaves once,
  // with a hit of either lane
  logic [1:0] at_close;
  logic [1:0] plain;
  logic [1:0] has_hit;
  logic       close_taken;
  logic       load;
  logic       both_plain;
  logic       both_close;
  logic       prefer;
  logic       pick;
  logic       emit;
  logic       emit_close;

  assign has_hit[0] = head[0][47];
  assign has_hit[1] = head[1][47];
  assign at_close[0] = head_valid[0] && head[0][48];
  assign at_close[1] = head_valid[1] && head[1][48] && !close_taken;
  assign plain[0] = head_valid[0] && !at_close[0];
  assign plain[1] = head_valid[1] && !at_close[1];
  assign both_plain = plain[0] && plain[1];
  assign both_close = at_close[0] && at_close[1];
  assign load = !hin_valid || hin_ready;

  always_comb begin
    if (both_plain) begin
      pick = prefer;
    end else if (plain[0] || plain[1]) begin
      pick = plain[1];
    end else begin
      pick = !has_hit[0];
    end
  end

  assign emit_close = both_close;
  assign emit = load && (plain[0] || plain[1] || both_close);
  assign pop[0] = emit && (pick == 1'b0 || emit_close);
  assign pop[1] = emit && (pick == 1'b1 || (emit_close && !(has_hit[0] && has_hit[1])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer <= 1'b0;
      close_taken <= 1'b0;
      hin_valid <= 1'b0;
      hin_data <= '0;
    end else begin
      if (emit && both_plain) begin
        prefer <= !pick;
      end
      if (pop[1]) begin
        close_taken <= 1'b0;
      end else if (emit && emit_close) begin
        close_taken <= 1'b1;
      end
      hin_valid <= emit || (hin_valid && !hin_ready);
      if (emit) begin
        hin_data <= {emit_close, has_hit[pick], pick, head[pick][46:32], local_y[pick], local_x[pick]};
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

endmodule
