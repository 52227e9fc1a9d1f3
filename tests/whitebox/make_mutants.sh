#!/bin/sh
# copies of the RTL under $1, one folder for each listed mutant, each applied to
# one instance alone through a renamed copy of its module; every edit is
# counted, so that a change in the RTL that leaves a pattern unmatched stops here
set -eu
out=$1
rtl=${2:-rtl}

# file, pattern, lines it must change
expect() {
  count=$(grep -c "$2" "$1" || true)
  if [ "$count" -ne "$3" ]; then
    echo "make_mutants: $1 has $count lines matching '$2', want $3" >&2
    exit 1
  fi
}

fresh() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  cp -r "$rtl" "$out/$1/rtl"
}

# the lane 1 hit index register, bit 5 read inverted
name=lane1_index5
fresh $name
dir=$out/$name/rtl/top
sed -e 's/^module hf_lane$/module hf_lane_mutant/' \
    -e "s/? 11'd0 : index;/? 11'd0 : (index ^ 11'h020);/" \
    -e "s/= index + 11'd1;/= (index ^ 11'h020) + 11'd1;/" \
    -e "s/index_next = index;/index_next = index ^ 11'h020;/" \
    "$rtl/top/hf_lane.sv" > "$dir/hf_lane_mutant.sv"
expect "$dir/hf_lane_mutant.sv" "^module hf_lane_mutant$" 1
expect "$dir/hf_lane_mutant.sv" "index ^ 11'h020" 3
sed -i 's/^  hf_lane u_lane1 (/  hf_lane_mutant u_lane1 (/' "$dir/hf_distributor.sv"
expect "$dir/hf_distributor.sv" "hf_lane_mutant u_lane1" 1

# the chain-overflow counter: each upper byte steps by 0
name=chain_ovf_step
fresh $name
dir=$out/$name/rtl/top
sed -e 's/^module hf_counter #($/module hf_counter_mutant #(/' \
    -e "s/= value\[8\*b +: 8\] + 8'd1;/= value[8*b +: 8] + 8'd0;/" \
    "$rtl/top/hf_counter.sv" > "$dir/hf_counter_mutant.sv"
expect "$dir/hf_counter_mutant.sv" "^module hf_counter_mutant #($" 1
expect "$dir/hf_counter_mutant.sv" "+ 8'd0;" 1
sed -i 's/^  hf_counter #(.INC_W(1)) u_cnt_chain_ovf /  hf_counter_mutant #(.INC_W(1)) u_cnt_chain_ovf /' "$dir/hf_regfile.sv"
expect "$dir/hf_regfile.sv" "hf_counter_mutant #(.INC_W(1)) u_cnt_chain_ovf" 1

# the track counter: byte_full[3] stuck at 0
name=tracks_full3
fresh $name
dir=$out/$name/rtl/top
sed -e 's/^module hf_counter #($/module hf_counter_mutant #(/' \
    -e "s/&& byte_full\[3\];/\&\& 1'b0;/" \
    "$rtl/top/hf_counter.sv" > "$dir/hf_counter_mutant.sv"
expect "$dir/hf_counter_mutant.sv" "^module hf_counter_mutant #($" 1
expect "$dir/hf_counter_mutant.sv" "byte_full\[3\]" 0
sed -i 's/^  hf_counter #(.INC_W(1)) u_cnt_tracks /  hf_counter_mutant #(.INC_W(1)) u_cnt_tracks /' "$dir/hf_regfile.sv"
expect "$dir/hf_regfile.sv" "hf_counter_mutant #(.INC_W(1)) u_cnt_tracks" 1

# the bin-full counter: byte_next[2] bit 5 stuck at 0
name=bin_full_next21
fresh $name
dir=$out/$name/rtl/top
sed -e 's/^module hf_counter #($/module hf_counter_mutant #(/' \
    -e "s/? byte_next\[b\] :/? (byte_next[b] \& ((b == 2) ? 8'hdf : 8'hff)) :/" \
    "$rtl/top/hf_counter.sv" > "$dir/hf_counter_mutant.sv"
expect "$dir/hf_counter_mutant.sv" "^module hf_counter_mutant #($" 1
expect "$dir/hf_counter_mutant.sv" "8'hdf" 1
sed -i 's/^  hf_counter #(.INC_W(3)) u_cnt_bin_full /  hf_counter_mutant #(.INC_W(3)) u_cnt_bin_full /' "$dir/hf_regfile.sv"
expect "$dir/hf_regfile.sv" "hf_counter_mutant #(.INC_W(3)) u_cnt_bin_full" 1
