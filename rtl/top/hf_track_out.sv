module hf_track_out
  import hf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // close from the east end of the hit bus: {short, lane missing, tag}
  input  logic                      close_valid,
  input  logic [TAG_W+1:0]          close_info,
  input  logic [10:0]               out_lat,
  input  logic                      list_closed,

  // copy from chaining
  input  logic                      copy_req,
  output logic                      copy_ready,
  input  logic [N_CHAINS-1:0][25:0] tracks,
  input  logic [4:0]                n_tracks,
  input  logic                      copy_seg_drop,
  input  logic                      copy_chain_ovf,
  input  logic                      copy_bin_full,
  input  logic [3:0]                copy_seq,

  // east pins
  output logic [TRK_W-1:0]          trk_data,
  output logic                      trk_valid,
  output logic                      trk_sof,

  // events
  output logic                      stat_late,
  output logic                      stat_track,
  output logic                      busy
);

  // the close reaches this point four cycles after its close edge, and the
  // header is set up one cycle before it leaves, so a latency below six is
  // served as six
  localparam int CLOSE_AGE = 4;
  localparam int LAT_MIN = CLOSE_AGE + 2;

  logic [11:0] now;
  logic [10:0] latency;

  assign latency = (out_lat < 11'(LAT_MIN)) ? 11'(LAT_MIN) : out_lat;

  // pending frames
  logic [3:0][11:0]      fq_fire;
  logic [3:0][TAG_W+1:0] fq_info;
  logic [1:0]            fq_wr;
  logic [1:0]            fq_rd;
  logic [2:0]            fq_count;
  logic                  start;
  logic                  sending;
  logic [3:0]            slot;
  logic                  frame_late;
  logic [3:0]            frame_seq;

  // the head is due from its fire time on, within half the counter's range
  assign start = !sending && (fq_count != 3'd0) && (12'(now - fq_fire[fq_rd]) < 12'd2048);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      fq_fire <= '0;
      fq_info <= '0;
      fq_wr <= '0;
      fq_rd <= '0;
      fq_count <= '0;
    end else begin
      now <= now + 12'd1;
      if (close_valid) begin
        fq_fire[fq_wr] <= now + {1'b0, latency} - 12'(CLOSE_AGE + 1);
        fq_info[fq_wr] <= close_info;
        fq_wr <= fq_wr + 2'd1;
      end
      if (start) begin
        fq_rd <= fq_rd + 2'd1;
      end
      fq_count <= fq_count + {2'd0, close_valid} - {2'd0, start};
    end
  end

  // frame buffer, loaded whole from the chain table
  logic                      fb_valid;
  logic [N_CHAINS-1:0][25:0] fb_track;
  logic [4:0]                fb_count;
  logic                      fb_seg_drop;
  logic                      fb_chain_ovf;
  logic                      fb_bin_full;
  logic [3:0]                fb_seq;
  logic                      fb_clk;
  logic                      copy;
  logic                      load;
  logic [3:0]                copy_age;
  logic [3:0]                fb_age;
  logic                      copy_sent;
  logic                      fb_sent;

  // a slice whose frame has already left late is discarded
  assign copy_age = frame_seq - copy_seq;
  assign fb_age = frame_seq - fb_seq;
  assign copy_sent = (copy_age != 4'd0) && !copy_age[3];
  assign fb_sent = (fb_age != 4'd0) && !fb_age[3];
  assign copy_ready = !fb_valid;
  assign copy = copy_req && copy_ready;
  assign load = copy && !copy_sent;

  hf_clock_gate u_fb_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gclk(fb_clk)
  );

  always_ff @(posedge fb_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_track <= '0;
      fb_count <= '0;
      fb_seg_drop <= 1'b0;
      fb_chain_ovf <= 1'b0;
      fb_bin_full <= 1'b0;
      fb_seq <= '0;
    end else begin
      fb_track <= tracks;
      fb_count <= n_tracks;
      fb_seg_drop <= copy_seg_drop;
      fb_chain_ovf <= copy_chain_ovf;
      fb_bin_full <= copy_bin_full;
      fb_seq <= copy_seq;
    end
  end

  // header and slots
  logic             ready_now;
  logic [TRK_W-1:0] header;
  logic [TAG_W+1:0] head_info;
  logic             last_slot;

  assign head_info = fq_info[fq_rd];
  assign ready_now = fb_valid && (fb_seq == frame_seq);
  assign last_slot = sending && (slot == 4'd15);

  always_comb begin
    header = '0;
    header[HDR_TAG_LSB +: TAG_W] = head_info[TAG_W-1:0];
    header[HDR_LANE_MISSING] = head_info[TAG_W];
    header[HDR_SHORT] = head_info[TAG_W+1];
    if (ready_now) begin
      header[HDR_COUNT_LSB +: 5] = fb_count;
      header[HDR_SEG_DROP] = fb_seg_drop;
      header[HDR_CHAIN_OVF] = fb_chain_ovf;
      header[HDR_BIN_FULL] = fb_bin_full;
    end else begin
      header[HDR_LATE] = 1'b1;
    end
  end

  logic slot_used;

  assign slot_used = sending && !frame_late && ({1'b0, slot} < fb_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_valid <= 1'b0;
      sending <= 1'b0;
      slot <= '0;
      frame_late <= 1'b0;
      frame_seq <= '0;
      trk_data <= '0;
      trk_valid <= 1'b0;
      trk_sof <= 1'b0;
      stat_late <= 1'b0;
      stat_track <= 1'b0;
    end else begin
      if (load) begin
        fb_valid <= 1'b1;
      end else if (last_slot && !frame_late) begin
        fb_valid <= 1'b0;
      end else if (fb_valid && !sending && fb_sent) begin
        fb_valid <= 1'b0;
      end
      if (start) begin
        sending <= 1'b1;
        slot <= '0;
        frame_late <= !ready_now;
        frame_seq <= frame_seq + 4'd1;
      end else if (sending) begin
        sending <= !last_slot;
        slot <= slot + 4'd1;
      end
      trk_valid <= start || sending;
      trk_sof <= start;
      if (start) begin
        trk_data <= header;
      end else if (slot_used) begin
        trk_data <= {1'b1, 5'd0, fb_track[slot]};
      end else begin
        trk_data <= '0;
      end
      stat_late <= start && !ready_now;
      stat_track <= slot_used;
    end
  end

  // slices between their close and their list, and frames to come
  logic [2:0] outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      busy <= 1'b0;
    end else begin
      outstanding <= outstanding + {2'd0, close_valid} - {2'd0, list_closed};
      busy <= (outstanding != 3'd0) || (fq_count != 3'd0) || sending || fb_valid;
    end
  end

  fq_fits: assert property (@(posedge clk) disable iff (!rst_n)
    !(close_valid && !start && fq_count == 3'd4));

endmodule
