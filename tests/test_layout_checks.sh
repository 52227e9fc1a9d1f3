#!/bin/sh
# The layout checks of the project must pass on the engine's final netlist and fail on
# a stitch report that misses a flop, a chain bound that it breaks, and an output cut
# from its driver. NETLIST_SIM is the simulator's command for a top and its files.
set -u

build=${1:?build folder of the engine}
models=${MODELS:?cell and memory models}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
  want=$1
  name=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  got=$?
  [ "$got" -ne 0 ] && got=1
  if [ "$got" -eq "$want" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $got, expected $want"
    tail -5 "$work/$name.log"
  fi
}

netlist=$build/final.v
chains=$build/scan_chains.tsv
syncs=$build/synth/syncs.txt

# a stitch report one flop short on chain 0
awk -F'\t' 'BEGIN { dropped = 0 } $1 == "0" && !dropped { dropped = 1; next } { print }' "$chains" > "$work/short.tsv"

flush() {
  python3 scripts/scan_flush.py --netlist "$netlist" --top quad_engine --chains "$1" --out "$work/flush_tb.sv" &&
  $NETLIST_SIM scan_flush_tb $models "$netlist" "$work/flush_tb.sv"
}
expect 0 flush_good flush "$chains"
expect 1 flush_short flush "$work/short.tsv"

expect 0 chains_good python3 scripts/check_chains.py --netlist "$netlist" --top quad_engine --chains "$chains" --syncs "$syncs"
expect 1 chains_short python3 scripts/check_chains.py --netlist "$netlist" --top quad_engine --chains "$work/short.tsv" --syncs "$syncs"
expect 1 chains_bound python3 scripts/check_chains.py --netlist "$netlist" --top quad_engine --chains "$chains" --syncs "$syncs" --max 100

# hin_ready cut from the buffer that drives it, whether the port or an assignment names its net
sed -e 's/\.X(hin_ready));/.X(hin_ready_cut));/' -e 's/^ *assign hin_ready = .*;/ assign hin_ready = hin_ready_cut;/' "$netlist" > "$work/cut.v"
reset_sim() {
  python3 scripts/reset_sim.py --netlist "$1" --top quad_engine --reset rst_n --clock clk_core:8.695 --out "$work/reset_tb.sv" &&
  $NETLIST_SIM reset_sim_tb $models "$1" "$work/reset_tb.sv"
}
expect 0 reset_good reset_sim "$netlist"
if grep -q hin_ready_cut "$work/cut.v"; then
  expect 1 reset_cut reset_sim "$work/cut.v"
else
  failed=$((failed + 1))
  echo "FAIL reset_cut: hin_ready has no buffer to cut in $netlist"
fi

echo "layout checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
