module hf_lane
  import hf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // pins
  input  logic [HIT_W-1:0] pin_data,
  input  logic             pin_valid,
  output logic             pin_ready,

  // word taken this cycle
  output logic             head_valid,
  output logic [HIT_W-1:0] head_word,
  output logic             ended,
  output logic             ends_now,
  output logic [15:0]      held_age,

  // block slice state for this cycle
  input  logic [TAG_W-1:0] open_tag,
  input  logic             close_now,
  input  logic             close_missing,
  input  logic             close_force,
  input  logic [TAG_W-1:0] next_tag,
  input  logic [9:0]       since_close,
  input  logic             allow,

  // results
  output logic             forward,
  output logic [10:0]      hit_index,
  output logic [1:0]       stale,
  output logic             accepted_hit
);

  typedef enum logic [1:0] {
    LANE_OPEN,
    LANE_ENDED,
    LANE_DRAIN
  } lane_state_t;

  // pin register, loaded at every edge
  logic             in_valid;
  logic [HIT_W-1:0] in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
    end else begin
      in_valid <= pin_valid && pin_ready;
      in_word <= pin_data;
    end
  end

  assign accepted_hit = in_valid && !in_word[HIT_MARKER];

  // held words: the ending word and at most one behind it
  logic [1:0]       hq_count;
  logic [HIT_W-1:0] hq_word [2];
  lane_state_t      state;
  logic [TAG_W-1:0] drain_tag;
  logic [10:0]      index;
  logic             from_hq;

  assign from_hq = (hq_count != 2'd0);
  assign head_valid = from_hq || in_valid;
  assign head_word = from_hq ? hq_word[0] : in_word;
  assign ended = (state == LANE_ENDED);

  // classification against the open slice
  logic [TAG_W-1:0] head_tag;
  logic             head_marker;
  logic             drain_match;

  assign head_tag = head_word[HIT_TAG_LSB +: TAG_W];
  assign head_marker = head_word[HIT_MARKER];
  assign drain_match = (state == LANE_DRAIN) && (head_tag == drain_tag);
  assign ends_now = head_valid && !ended && !drain_match && (head_tag != open_tag);

  // the same word after a close: held lanes take it against the next tag,
  // and a lane missing at the close drains the closed tag first
  logic held_lane;
  logic late_drain;
  logic take_drop;
  logic take_match;

  assign held_lane = ended || ends_now;
  assign late_drain = close_missing && !held_lane && (head_tag == open_tag);

  always_comb begin
    if (close_force) begin
      take_drop = head_valid;
      take_match = 1'b0;
    end else if (close_now) begin
      take_drop = head_valid && late_drain;
      take_match = head_valid && !late_drain && (head_tag == next_tag);
    end else begin
      take_drop = head_valid && drain_match;
      take_match = head_valid && !ended && !drain_match && (head_tag == open_tag);
    end
  end

  logic consume;
  logic end_here;

  assign consume = take_drop || take_match;
  assign end_here = head_valid && !consume && !(ended && !close_now);
  assign forward = take_match && !head_marker;

  // next lane state
  lane_state_t state_next;
  logic [TAG_W-1:0] drain_tag_next;

  always_comb begin
    state_next = state;
    drain_tag_next = drain_tag;
    if (close_force) begin
      state_next = LANE_OPEN;
    end else if (close_now) begin
      if (end_here) begin
        state_next = LANE_ENDED;
      end else if (close_missing && !held_lane && !take_match) begin
        state_next = LANE_DRAIN;
        drain_tag_next = open_tag;
      end else begin
        state_next = LANE_OPEN;
      end
    end else if (end_here) begin
      state_next = LANE_ENDED;
    end else if (take_match) begin
      state_next = LANE_OPEN;
    end
  end

  // queue of held words
  logic in_to_hq;
  logic shift;
  logic [1:0] hq_count_next;

  assign in_to_hq = in_valid && (from_hq || !consume);
  assign shift = from_hq && consume;

  always_comb begin
    if (close_force) begin
      hq_count_next = 2'd0;
    end else begin
      hq_count_next = hq_count - {1'b0, shift} + {1'b0, in_to_hq};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hq_count <= 2'd0;
      hq_word[0] <= '0;
      hq_word[1] <= '0;
    end else begin
      hq_count <= hq_count_next;
      if (shift) begin
        hq_word[0] <= (hq_count == 2'd2) ? hq_word[1] : in_word;
        hq_word[1] <= in_word;
      end else if (in_to_hq && hq_count == 2'd0) begin
        hq_word[0] <= in_word;
      end else if (in_to_hq) begin
        hq_word[1] <= in_word;
      end
    end
  end

  // age of the ending word; a held word taken again ends at the close edge
  logic [15:0] age_next;

  always_comb begin
    if (state_next == LANE_ENDED && !ended) begin
      age_next = (from_hq && !close_now) ? {6'd0, since_close} + 16'd1 : 16'd1;
    end else if (state_next == LANE_ENDED && close_now) begin
      age_next = 16'd1;
    end else if (held_age == 16'hffff) begin
      age_next = held_age;
    end else begin
      age_next = held_age + 16'd1;
    end
  end

  // hit index in the slice
  logic [10:0] index_base;

  assign index_base = (close_now || close_force) ? 11'd0 : index;
  assign hit_index = index_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LANE_OPEN;
      drain_tag <= '0;
      held_age <= '0;
      index <= '0;
    end else begin
      state <= state_next;
      drain_tag <= drain_tag_next;
      held_age <= age_next;
      index <= index_base + {10'd0, forward};
    end
  end

  // words dropped: drained stale words, or every held word at a forced close
  always_comb begin
    if (close_force) begin
      stale = {1'b0, in_valid} + (from_hq ? hq_count : 2'd0);
    end else begin
      stale = {1'b0, take_drop};
    end
  end

  // ready for the edge after next, from registered state and this cycle's result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= allow && (state_next != LANE_ENDED) && (hq_count_next == 2'd0);
    end
  end

  hq_fits: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_to_hq && !shift && hq_count == 2'd2));

endmodule
