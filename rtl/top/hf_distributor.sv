module hf_distributor
  import hf_pkg::*;
#(
  parameter int FIFO_DEPTH [N_ENG] = '{9, 11, 13, 15}
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // lanes
  input  logic [HIT_W-1:0]          hit0_data,
  input  logic                      hit0_valid,
  output logic                      hit0_ready,
  input  logic [HIT_W-1:0]          hit1_data,
  input  logic                      hit1_valid,
  output logic                      hit1_ready,

  // configuration
  input  logic                      enable,
  input  logic [4:0]                ovl_win,
  input  logic [15:0]               lane_timeout,

  // credits returned by the engine FIFOs, lane in bit 0 and 1
  input  logic [N_ENG-1:0][1:0]     credit,

  // hit bus head: the close edge with its frame information, and the
  // close of each lane's FIFOs
  output logic                      bus_frame,
  output logic [TAG_W+1:0]          bus_info,
  output logic [1:0]                bus_close,
  output logic [1:0][N_ENG-1:0]     bus_targets,
  output logic [1:0][46:0]          bus_word,

  // events
  output logic [1:0]                stat_hits,
  output logic [2:0]                stat_stale,
  output logic                      stat_slice,
  output logic                      stat_timeout,
  output logic                      stat_short,
  output logic                      busy
);

  // local copies of configuration; the enable steps through three flops so
  // that a forced close comes after the last word that ready let in
  logic        enable_ready;
  logic        enable_seen;
  logic        enable_close;
  logic [4:0]  window;
  logic [15:0] timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_ready <= 1'b0;
      enable_seen <= 1'b0;
      enable_close <= 1'b0;
      window <= '0;
      timeout <= '0;
    end else begin
      enable_ready <= enable;
      enable_seen <= enable_ready;
      enable_close <= enable_seen;
      window <= ovl_win;
      timeout <= lane_timeout;
    end
  end

  // lanes
  logic [1:0][HIT_W-1:0]  head_word;
  logic [1:0]             ended;
  logic [1:0]             ends_now;
  logic [1:0][15:0]       held_age;
  logic [1:0]             head_valid;
  logic [1:0]             cross_take;
  logic [1:0]             cross_stale;
  logic [1:0]             forward;
  logic [1:0]             lane_close;
  logic [1:0][10:0]       hit_index;
  logic [1:0][1:0]        stale;
  logic [1:0]             accepted_hit;
  logic [1:0]             allow;
  logic [1:0][TAG_W-1:0]  head_tag;
  logic [1:0][3:0]        route;

  logic                   slice_open;
  logic [TAG_W-1:0]       slice_tag;
  logic                   close_now;
  logic                   close_missing;
  logic                   close_force;
  logic [9:0]             since_close;

  hf_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .pin_data(hit0_data),
    .pin_valid(hit0_valid),
    .pin_ready(hit0_ready),
    .window(window),
    .head_valid(head_valid[0]),
    .head_word(head_word[0]),
    .head_route(route[0]),
    .ended(ended[0]),
    .ends_now(ends_now[0]),
    .held_age(held_age[0]),
    .slice_open(slice_open),
    .slice_tag(slice_tag),
    .cross_take(cross_take[0]),
    .cross_stale(cross_stale[0]),
    .close_now(close_now),
    .close_force(close_force),
    .since_close(since_close),
    .allow(allow[0]),
    .forward(forward[0]),
    .lane_close(lane_close[0]),
    .hit_index(hit_index[0]),
    .stale(stale[0]),
    .accepted_hit(accepted_hit[0])
  );

  hf_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .pin_data(hit1_data),
    .pin_valid(hit1_valid),
    .pin_ready(hit1_ready),
    .window(window),
    .head_valid(head_valid[1]),
    .head_word(head_word[1]),
    .head_route(route[1]),
    .ended(ended[1]),
    .ends_now(ends_now[1]),
    .held_age(held_age[1]),
    .slice_open(slice_open),
    .slice_tag(slice_tag),
    .cross_take(cross_take[1]),
    .cross_stale(cross_stale[1]),
    .close_now(close_now),
    .close_force(close_force),
    .since_close(since_close),
    .allow(allow[1]),
    .forward(forward[1]),
    .lane_close(lane_close[1]),
    .hit_index(hit_index[1]),
    .stale(stale[1]),
    .accepted_hit(accepted_hit[1])
  );

  assign head_tag[0] = head_word[0][HIT_TAG_LSB +: TAG_W];
  assign head_tag[1] = head_word[1][HIT_TAG_LSB +: TAG_W];

  // choice between the lanes' words, for the first word of a slice when none
  // is open and for the held words at a close: the older tag, lane 0's when
  // equal. Tags exactly 1024 apart are each older than the other and count
  // as equal here, so lane 0's is taken and lane 1's is then stale.
  logic [1:0]       candidate;
  logic [1:0]       has_held;
  logic [TAG_W-1:0] cross_delta;
  logic             cross_half;
  logic             pick_lane1;
  logic [TAG_W-1:0] next_tag;

  assign has_held = ended | ends_now;
  assign candidate = slice_open ? has_held : head_valid;
  assign cross_delta = head_tag[1] - head_tag[0];
  assign cross_half = (cross_delta == 11'h400);
  assign pick_lane1 = candidate[1] && (!candidate[0] || (cross_delta[TAG_W-1] && !cross_half));
  assign cross_take[0] = !pick_lane1;
  assign cross_stale[0] = 1'b0;
  assign cross_take[1] = pick_lane1 || (head_tag[1] == head_tag[0]);
  assign cross_stale[1] = !pick_lane1 && cross_half;
  assign next_tag = pick_lane1 ? head_tag[1] : head_tag[0];

  // close rule
  logic       both_ended;
  logic       timed_out;
  logic       force_close;
  logic       close_cond;
  logic       since_ok;
  logic       room_ok;
  logic       hold_seen;
  logic       timeout_on;

  assign both_ended = has_held[0] && has_held[1];
  assign timeout_on = (timeout != 16'd0);
  assign timed_out = timeout_on && ((ended[0] && !has_held[1] && held_age[0] >= timeout) ||
                                    (ended[1] && !has_held[0] && held_age[1] >= timeout));
  assign force_close = !enable_close && slice_open;
  assign close_cond = both_ended || timed_out || force_close;
  assign since_ok = (since_close >= 10'(SLICE_MIN));
  assign close_now = close_cond && since_ok && room_ok;
  assign close_missing = close_now && !both_ended;
  assign close_force = close_now && force_close;

  // open slice; a close that is not forced always finds a held word, which
  // gives the next slice's tag, so no tag need be kept between slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_open <= 1'b0;
      slice_tag <= '0;
      since_close <= 10'(SLICE_MIN);
      hold_seen <= 1'b0;
    end else begin
      if (close_now) begin
        slice_open <= !close_force;
        slice_tag <= next_tag;
        since_close <= 10'd1;
        hold_seen <= 1'b0;
      end else begin
        slice_open <= slice_open || (head_valid != 2'b00);
        if (!slice_open && head_valid != 2'b00) begin
          slice_tag <= next_tag;
        end
        if (!since_ok) begin
          since_close <= since_close + 10'd1;
        end
        if (close_cond && !since_ok) begin
          hold_seen <= 1'b1;
        end
      end
    end
  end

  // engines of each lane's word, decoded after the bus head register
  logic [1:0]      head_forward;
  logic [1:0][3:0] head_route;

  for (genvar l = 0; l < 2; l++) begin : g_targets
    logic [1:0] home;

    assign home = head_route[l][1:0];
    assign bus_targets[l] = head_forward[l] ? ((4'b0001 << home) |
                                               (head_route[l][2] ? 4'b0001 << (home - 2'd1) : 4'b0000) |
                                               (head_route[l][3] ? 4'b0001 << (home + 2'd1) : 4'b0000))
                                            : 4'b0000;
  end

  // credits of each engine FIFO; a lane needs room for the three words that
  // ready may still let in and for one close entry, and a close needs one
  // free entry in every FIFO. A write is taken from the bus head, a cycle
  // after the word was handled, and the checks count the head's write in.
  logic [N_ENG-1:0][1:0][4:0] free;
  logic [N_ENG-1:0][1:0]      has_room;
  logic [N_ENG-1:0][1:0]      not_full;

  for (genvar e = 0; e < N_ENG; e++) begin : g_credit
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic write;

      assign write = bus_targets[l][e] || bus_close[l];
      assign has_room[e][l] = write ? (free[e][l] >= 5'd5) : (free[e][l] >= 5'd4);
      assign not_full[e][l] = write ? (free[e][l] >= 5'd2) : (free[e][l] != 5'd0);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          free[e][l] <= 5'(FIFO_DEPTH[e]);
        end else begin
          free[e][l] <= free[e][l] - {4'd0, write} + {4'd0, credit[e][l]};
        end
      end
    end
  end

  assign room_ok = &not_full;
  assign allow[0] = enable_ready && (has_room[0][0] && has_room[1][0] && has_room[2][0] && has_room[3][0]);
  assign allow[1] = enable_ready && (has_room[0][1] && has_room[1][1] && has_room[2][1] && has_room[3][1]);

  // bus head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_frame <= 1'b0;
      bus_info <= '0;
      bus_close <= '0;
      head_forward <= '0;
      head_route <= '0;
      bus_word <= '0;
    end else begin
      bus_frame <= close_now;
      bus_info <= {hold_seen, close_missing, slice_tag};
      bus_close <= lane_close;
      head_forward <= forward;
      head_route <= route;
      bus_word[0] <= {hit_index[0], head_word[0][HIT_LAYER_LSB +: 4], head_word[0][HIT_Y_LSB +: 16], head_word[0][HIT_X_LSB +: 16]};
      bus_word[1] <= {hit_index[1], head_word[1][HIT_LAYER_LSB +: 4], head_word[1][HIT_Y_LSB +: 16], head_word[1][HIT_X_LSB +: 16]};
    end
  end

  // events and busy; a close stays visible here until it has reached the east end
  logic [5:0] close_trail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_hits <= '0;
      stat_stale <= '0;
      stat_slice <= 1'b0;
      stat_timeout <= 1'b0;
      stat_short <= 1'b0;
      close_trail <= '0;
      busy <= 1'b0;
    end else begin
      stat_hits <= {1'b0, accepted_hit[0]} + {1'b0, accepted_hit[1]};
      stat_stale <= {1'b0, stale[0]} + {1'b0, stale[1]};
      stat_slice <= close_now;
      stat_timeout <= close_missing;
      stat_short <= close_now && hold_seen;
      close_trail <= {close_trail[4:0], close_now};
      busy <= slice_open || (close_trail != '0);
    end
  end

  held_at_close: assert property (@(posedge clk) disable iff (!rst_n)
    close_now && !close_force |-> has_held != 2'b00);

endmodule
