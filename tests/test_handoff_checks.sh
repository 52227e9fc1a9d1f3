#!/bin/sh
# The hand-off checks must pass on the views that 'make handoff' built and fail on bad inputs: a
# constraints table swapped with its reference, a timing model held against another corner's
# sign-off, a GDS read under another level's name, a reference register that was not measured, an
# abstract that lacks the model's ports, parasitics without a capacitance unit, and an empty folder.
# Arguments: the hand-off folder, the sign-off folder. VIEWER is the open timer's command.
set -u

handoff=${1:?hand-off folder}
signoff=${2:?sign-off folder}
viewer=${VIEWER:?the open timer}
kit_tech_lef=${KIT_TECH_LEF:?the technology LEF of the kit}
kit_lib_slow=${KIT_LIB_SLOW:?the slow Liberty of the kit}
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

top=$handoff/helix_finder
engine=$handoff/quad_engine
w=$handoff/work/helix_finder
groups="--group hit=hit* --group track=trk* --group apb=apb_*"

# the good inputs
expect 0 sdc_good python3 scripts/handoff_sdc_check.py --project "$w/helix_finder.func.slow.slacks.tsv" \
  --alone "$w/helix_finder.func.slow.alone.slacks.tsv" --clocks clk_core,pclk --label good
expect 0 timing_good python3 scripts/handoff_timing_check.py --model "$w/model.slow.slacks.tsv" \
  --signoff "$signoff/helix_finder/timing/func/slow_1p08V_125C/sta.tsv" --tolerance 0.02 --corner slow $groups
# each level's extent as its abstract gives it
engine_size=$(awk '/^ *SIZE/ {print $2, $4; exit}' "$engine/quad_engine.lef")
top_size=$(awk '/^ *SIZE/ {print $2, $4; exit}' "$top/helix_finder.lef")
if [ -z "$engine_size" ] || [ -z "$top_size" ] || [ "$engine_size" = "$top_size" ]; then
  echo "FAIL the abstracts give no extents, or the same one: '$engine_size' and '$top_size'"
  exit 1
fi
expect 0 gds_good python3 scripts/handoff_gds_check.py "$engine/quad_engine.gds" quad_engine $engine_size

# the bad ones
expect 1 sdc_swapped python3 scripts/handoff_sdc_check.py --project "$w/helix_finder.func.slow.alone.slacks.tsv" \
  --alone "$w/helix_finder.func.slow.slacks.tsv" --clocks clk_core,pclk --label swapped
expect 1 timing_other_corner python3 scripts/handoff_timing_check.py --model "$w/model.slow.slacks.tsv" \
  --signoff "$signoff/helix_finder/timing/func/fast_1p32V_m40C/sta.tsv" --tolerance 0.02 --corner slow $groups
expect 1 timing_final_other_corner python3 scripts/handoff_timing_check.py --model "$w/model.slow.slacks.tsv" \
  --final "$w/helix_finder.func.fast.alone.slacks.tsv" --tolerance 0.02 --corner slow $groups
expect 1 timing_no_table python3 scripts/handoff_timing_check.py --model "$w/model.slow.slacks.tsv" \
  --signoff "$work/missing.tsv" --tolerance 0.02 --corner slow $groups
expect 1 gds_other_name python3 scripts/handoff_gds_check.py "$engine/quad_engine.gds" helix_finder $engine_size
expect 1 gds_other_size python3 scripts/handoff_gds_check.py "$engine/quad_engine.gds" quad_engine $top_size
sed 's/^clk_core\t[^\t]*/clk_core\tno_such_register\/CLK/' "$w/helix_finder.func.slow.reference.tsv" > "$work/reference.tsv"
expect 1 sdc_unmeasured_reference python3 scripts/handoff_sdc.py --effective "$w/helix_finder.func.slow.effective.sdc" \
  --reference "$work/reference.tsv" --source constraints/helix_finder.func.sdc --level helix_finder --mode func \
  --corner slow --commit test --out "$work/bad.sdc"
expect 1 readback_wrong_abstract env RB_LEVEL=helix_finder RB_TECH_LEFS="$kit_tech_lef" RB_LEF="$engine/quad_engine.lef" \
  RB_KIT_LIBS="$kit_lib_slow" RB_LIB="$top/helix_finder_slow.lib" RB_WRAPPER="$w/wrapper.v" RB_SDC="$w/ports.slow.sdc" \
  RB_OUT="$work/slacks.tsv" $viewer -no_init -exit scripts/handoff_readback.tcl
head -c 2000 "$top/helix_finder_typ.spef" | grep -v '^\*C_UNIT' > "$work/no_unit.spef"
expect 1 spef_no_unit python3 scripts/handoff_spef.py "$work/no_unit.spef" 1.12 "$work/scaled.spef"
mkdir -p "$work/empty"
expect 1 manifest_empty python3 scripts/handoff_manifest.py "$work/empty" helix_finder test

echo "hand-off checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
