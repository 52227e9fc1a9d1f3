#!/bin/sh
# writes the equivalence job: reference, netlist, libraries and hints, in functional mode
# test_mode is held low with scan_en: with it free the check ends without an answer on
# registers whose clear the reset bypass drives
set -eu
reference=$1
netlist=$2
top=$3
hints=$4
shift 4
libraries=$(printf "'%s', " "$@" | sed 's/, $//')
cat <<JOB
input_paths:
  - ['$reference', '$reference.boxes']
  - ['$netlist', '$reference.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0, test_mode: 0}
hints: ['$hints']
budget_wall_s: 1200
threads: 8
JOB
