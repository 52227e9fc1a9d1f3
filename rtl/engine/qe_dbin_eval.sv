module qe_dbin_eval #(
  parameter int SLOTS = 28
) (
  input  logic [SLOTS-1:0]         slot_valid,
  input  logic [SLOTS-1:0][2:0]    slot_dbin,
  input  logic [SLOTS-1:0][15:0]   slot_layer,
  input  logic [7:0]               pair,
  input  logic [4:0]               miss_max,
  input  logic [3:0]               miss_half,
  output logic                     pass,
  output logic [4:0]               layers,
  output logic [15:0]              mask
);

  logic [SLOTS-1:0] match;
  logic [3:0] low_count;
  logic [3:0] high_count;

  // layer mask of the slots in either d-bin of the pair
  always_comb begin
    mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = slot_valid[s] && pair[slot_dbin[s]];
      mask = mask | (slot_layer[s] & {16{match[s]}});
    end
  end

  // layers present in each half
  always_comb begin
    low_count = '0;
    high_count = '0;
    for (int l = 0; l < 8; l++) begin
      low_count = low_count + 4'(mask[l]);
      high_count = high_count + 4'(mask[l+8]);
    end
  end

  assign layers = {1'b0, low_count} + {1'b0, high_count};
  assign pass = ({1'b0, layers} + {1'b0, miss_max} >= 6'd16) && ({1'b0, low_count} + {1'b0, miss_half} >= 5'd8) && ({1'b0, high_count} + {1'b0, miss_half} >= 5'd8);

endmodule
