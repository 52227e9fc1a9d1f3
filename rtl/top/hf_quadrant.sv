module hf_quadrant (
  input  logic [15:0] x,
  input  logic [15:0] y,
  input  logic [4:0]  window_x,
  input  logic [4:0]  window_y,
  output logic [1:0]  home,
  output logic        copy_prev,
  output logic        copy_next
);

  // half-open sign tests
  logic x_pos;
  logic x_neg;
  logic y_pos;
  logic y_neg;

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

  // magnitudes as ones' complement plus the sign, so that the increment of
  // a negation folds into the sums below instead of rippling ahead of them
  logic [15:0] ones_x;
  logic [15:0] ones_y;

  assign ones_x = x ^ {16{x_neg}};
  assign ones_y = y ^ {16{y_neg}};

  // window products of the magnitudes, shifted by 8
  logic [12:0] reach_x;
  logic [12:0] reach_y;
  logic        y_in_x_window;
  logic        x_in_y_window;

  assign reach_x = 13'((21'(ones_x) * 21'(window_x) + (x_neg ? 21'(window_x) : 21'd0)) >> 8);
  assign reach_y = 13'((21'(ones_y) * 21'(window_y) + (y_neg ? 21'(window_y) : 21'd0)) >> 8);
  assign y_in_x_window = ({1'b0, ones_y} + 17'(y_neg)) < {4'b0000, reach_x};
  assign x_in_y_window = ({1'b0, ones_x} + 17'(x_neg)) < {4'b0000, reach_y};

  assign copy_prev = home[0] ? x_in_y_window : y_in_x_window;
  assign copy_next = home[0] ? y_in_x_window : x_in_y_window;

endmodule
