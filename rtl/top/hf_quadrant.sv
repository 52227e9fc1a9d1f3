module hf_quadrant (
  input  logic [15:0] x,
  input  logic [15:0] y,
  input  logic [4:0]  window,
  output logic [3:0]  targets
);

  // half-open sign tests
  logic x_pos;
  logic x_neg;
  logic y_pos;
  logic y_neg;
  logic [1:0] home;

  assign x_neg = x[15];
  assign y_neg = y[15];
  assign x_pos = !x[15] && (x != '0);
  assign y_pos = !y[15] && (y != '0);

  always_comb begin
    if (x_pos && !y_neg) begin
      home = 2'd0;
    end else if (!x_pos && y_pos) begin
      home = 2'd1;
    end else if (x_neg && !y_pos) begin
      home = 2'd2;
    end else if (!x_neg && y_neg) begin
      home = 2'd3;
    end else begin
      home = 2'd0;
    end
  end

  // magnitudes; -32768 gives 32768, which fits 16 unsigned bits
  logic [15:0] abs_x;
  logic [15:0] abs_y;

  assign abs_x = x_neg ? (~x + 16'd1) : x;
  assign abs_y = y_neg ? (~y + 16'd1) : y;

  // window products, shifted by 8
  logic [12:0] reach_x;
  logic [12:0] reach_y;

  assign reach_x = 13'((21'(abs_x) * 21'(window)) >> 8);
  assign reach_y = 13'((21'(abs_y) * 21'(window)) >> 8);

  // in the home frame lx and ly are the magnitudes, swapped in odd quadrants
  logic y_in_x_window;
  logic x_in_y_window;
  logic copy_prev;
  logic copy_next;

  assign y_in_x_window = (abs_y < {3'b000, reach_x});
  assign x_in_y_window = (abs_x < {3'b000, reach_y});
  assign copy_prev = home[0] ? x_in_y_window : y_in_x_window;
  assign copy_next = home[0] ? y_in_x_window : x_in_y_window;

  logic [3:0] home_mask;
  logic [3:0] prev_mask;
  logic [3:0] next_mask;

  assign home_mask = 4'b0001 << home;
  assign prev_mask = 4'b0001 << (home - 2'd1);
  assign next_mask = 4'b0001 << (home + 2'd1);
  assign targets = home_mask | (copy_prev ? prev_mask : 4'b0000) | (copy_next ? next_mask : 4'b0000);

endmodule
