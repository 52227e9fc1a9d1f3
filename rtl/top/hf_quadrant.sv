module hf_quadrant (
  input  logic        x_sign,
  input  logic [14:0] x_ones,
  input  logic        y_sign,
  input  logic [14:0] y_ones,
  input  logic [4:0]  window_x,
  input  logic [4:0]  window_y,
  output logic [1:0]  home,
  output logic        copy_prev,
  output logic        copy_next
);

  // a coordinate comes as its sign and the ones' complement of its
  // magnitude below it, so |x| = x_ones + x_sign

  // half-open sign tests
  logic x_pos;
  logic x_neg;
  logic y_pos;
  logic y_neg;

  assign x_neg = x_sign;
  assign y_neg = y_sign;
  assign x_pos = !x_sign && (x_ones != '0);
  assign y_pos = !y_sign && (y_ones != '0);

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

  // window products of the magnitudes, shifted by 8
  logic [12:0] reach_x;
  logic [12:0] reach_y;
  logic        y_in_x_window;
  logic        x_in_y_window;

  assign reach_x = 13'((20'(x_ones) * 20'(window_x) + (x_neg ? 20'(window_x) : 20'd0)) >> 8);
  assign reach_y = 13'((20'(y_ones) * 20'(window_y) + (y_neg ? 20'(window_y) : 20'd0)) >> 8);
  assign y_in_x_window = ({1'b0, y_ones} + 16'(y_neg)) < {3'b000, reach_x};
  assign x_in_y_window = ({1'b0, x_ones} + 16'(x_neg)) < {3'b000, reach_y};

  assign copy_prev = home[0] ? x_in_y_window : y_in_x_window;
  assign copy_next = home[0] ? y_in_x_window : x_in_y_window;

endmodule
