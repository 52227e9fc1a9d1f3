module hf_lane
  import hf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // pins
  input  logic [HIT_W-1:0] pin_data,
  input  logic             pin_valid,
  output logic             pin_ready,

  // word taken this cycle, with the engines it goes to
  input  logic [4:0]       window,
  output logic             head_valid,
  output logic [HIT_W-1:0] head_word,
  output logic [3:0]       head_route,
  output logic             ended,
  output logic             ends_now,
  output logic [15:0]      held_age,

  // block slice state for this cycle
  input  logic             slice_open,
  input  logic [TAG_W-1:0] slice_tag,
  input  logic             cross_take,
  input  logic             cross_stale,
  input  logic             close_now,
  input  logic             close_force,
  input  logic [9:0]       since_close,
  input  logic             allow,

  // results
  output logic             forward,
  output logic             lane_close,
  output logic [10:0]      hit_index,
  output logic [1:0]       stale,
  output logic             accepted_hit
);

  // pin register, loaded at every edge; below its sign bit each coordinate
  // is kept as the ones' complement of its magnitude, which takes the
  // negation out of the quadrant arithmetic
  logic             in_valid;
  logic [HIT_W-1:0] in_word;

  function automatic logic [HIT_W-1:0] fold(input logic [HIT_W-1:0] word);
    logic [HIT_W-1:0] folded;
    folded = word;
    folded[HIT_X_LSB +: 15] = word[HIT_X_LSB +: 15] ^ {15{word[HIT_X_LSB + 15]}};
    folded[HIT_Y_LSB +: 15] = word[HIT_Y_LSB +: 15] ^ {15{word[HIT_Y_LSB + 15]}};
    return folded;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
    end else begin
      in_valid <= pin_valid && pin_ready;
      in_word <= fold(pin_data);
    end
  end

  assign accepted_hit = in_valid && !in_word[HIT_MARKER];

  // quadrant and overlap of the pin register as {next copy, previous copy,
  // home quadrant}, kept with a held word so that the head needs only a
  // narrow choice; the bus head decodes it into engines
  // the window is static, and a copy for each product keeps its fanout low
  logic [3:0]       in_route;
  logic [4:0]       window_x;
  logic [4:0]       window_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_x <= '0;
      window_y <= '0;
    end else begin
      window_x <= window;
      window_y <= window;
    end
  end

  hf_quadrant u_quadrant (
    .x_sign(in_word[HIT_X_LSB + 15]),
    .x_ones(in_word[HIT_X_LSB +: 15]),
    .y_sign(in_word[HIT_Y_LSB + 15]),
    .y_ones(in_word[HIT_Y_LSB +: 15]),
    .window_x(window_x),
    .window_y(window_y),
    .home(in_route[1:0]),
    .copy_prev(in_route[2]),
    .copy_next(in_route[3])
  );

  // held words: the ending word and at most one behind it
  logic [1:0]       hq_count;
  logic [HIT_W-1:0] hq_word [2];
  logic [3:0]       hq_route [2];
  logic [10:0]      index;
  logic             from_hq;

  assign from_hq = (hq_count != 2'd0);
  assign head_valid = from_hq || in_valid;
  logic [HIT_W-1:0] head_folded;

  assign head_folded = from_hq ? hq_word[0] : in_word;
  assign head_word = fold(head_folded);
  assign head_route = from_hq ? hq_route[0] : in_route;

  // head tag against the open slice's, modulo 2048: the difference has its
  // top bit set when the head is older
  logic [TAG_W-1:0] head_tag;
  logic [TAG_W-1:0] tag_delta;
  logic             tag_equal;
  logic             tag_older;
  logic             head_marker;

  assign head_tag = head_word[HIT_TAG_LSB +: TAG_W];
  assign head_marker = head_word[HIT_MARKER];
  assign tag_delta = head_tag - slice_tag;
  assign tag_equal = (head_tag == slice_tag);
  assign tag_older = tag_delta[TAG_W-1];
  assign ends_now = head_valid && !ended && slice_open && !tag_equal && !tag_older;

  // at a close a held lane takes its first held word again against the next
  // tag, or drops it when the close is forced; a lane that has not ended the
  // slice takes its word in the closing slice and gets its close a cycle
  // later. With no slice open the distributor chooses between the lanes.
  logic held_lane;
  logic release_now;
  logic drop_held;
  logic take;
  logic drop;

  assign held_lane = ended || ends_now;
  assign release_now = close_now && held_lane;
  assign drop_held = release_now && close_force;

  always_comb begin
    if (drop_held) begin
      take = 1'b0;
      drop = head_valid;
    end else if (release_now) begin
      take = cross_take;
      drop = cross_stale;
    end else if (ended) begin
      take = 1'b0;
      drop = 1'b0;
    end else if (slice_open) begin
      take = head_valid && tag_equal;
      drop = head_valid && tag_older;
    end else begin
      take = head_valid && cross_take;
      drop = head_valid && cross_stale;
    end
  end

  logic consume;
  logic end_here;
  logic ended_next;

  assign consume = take || drop;
  assign end_here = head_valid && !consume && !(ended && !close_now);
  assign forward = take && !head_marker;
  assign ended_next = end_here || (ended && !close_now);

  // queue of held words
  logic in_to_hq;
  logic shift;
  logic [1:0] hq_count_next;

  assign in_to_hq = in_valid && (from_hq || !consume);
  assign shift = from_hq && consume;

  always_comb begin
    if (drop_held) begin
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
      hq_route[0] <= '0;
      hq_route[1] <= '0;
    end else begin
      hq_count <= hq_count_next;
      if (shift) begin
        hq_word[0] <= (hq_count == 2'd2) ? hq_word[1] : in_word;
        hq_route[0] <= (hq_count == 2'd2) ? hq_route[1] : in_route;
        hq_word[1] <= in_word;
        hq_route[1] <= in_route;
      end else if (in_to_hq && hq_count == 2'd0) begin
        hq_word[0] <= in_word;
        hq_route[0] <= in_route;
      end else if (in_to_hq) begin
        hq_word[1] <= in_word;
        hq_route[1] <= in_route;
      end
    end
  end

  // age of the ending word, read only while the lane is ended; a held word
  // taken again ends at the close edge, one cycle before the second is taken
  logic [15:0] age_next;

  always_comb begin
    if (ended && !close_now) begin
      age_next = (held_age == 16'hffff) ? held_age : held_age + 16'd1;
    end else if (from_hq && !close_now) begin
      age_next = {6'd0, since_close} + 16'd1;
    end else begin
      age_next = 16'd1;
    end
  end

  // hit index in the slice; the step is prepared from the register so that
  // only a choice follows the forward decision
  logic [10:0] index_step;
  logic [10:0] index_next;
  logic        close_late;

  assign hit_index = release_now ? 11'd0 : index;
  assign index_step = index + 11'd1;
  assign lane_close = release_now || close_late;

  always_comb begin
    if (close_now && !held_lane) begin
      index_next = 11'd0;
    end else if (release_now) begin
      index_next = {10'd0, forward};
    end else if (forward) begin
      index_next = index_step;
    end else begin
      index_next = index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= 1'b0;
      held_age <= '0;
      index <= '0;
      close_late <= 1'b0;
    end else begin
      ended <= ended_next;
      held_age <= age_next;
      index <= index_next;
      close_late <= close_now && !held_lane;
    end
  end

  // words dropped: stale words, or every held word at a forced close
  always_comb begin
    if (drop_held) begin
      stale = {1'b0, in_valid} + (from_hq ? hq_count : 2'd0);
    end else begin
      stale = {1'b0, drop};
    end
  end

  // ready for the edge after next, from registered state and this cycle's result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= allow && !ended_next && (hq_count_next == 2'd0);
    end
  end

  hq_fits: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_to_hq && !shift && hq_count == 2'd2));

  held_newer: assert property (@(posedge clk) disable iff (!rst_n)
    ended |-> slice_open && !tag_equal && !tag_older);

endmodule
