#!/bin/sh
# The floorplan check must pass the engine's placed layout and fail a copy with one bank
# turned the wrong way and one hit pin moved to the east half, a netlist with a cell of no
# known size, the outline of release 1.1 (1,841.76 x 1,323.00 um), whose starting
# utilisation was 44.4%, and an outline 5% narrower than this one, whose starting utilisation is
# over 54%.
set -u
def=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

python3 scripts/check_floorplan.py --def "$def" "$@" > "$work/good.log" 2>&1
if [ $? -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "FAIL the placed layout does not pass"; tail -20 "$work/good.log"; fi

# u_hs_e1 mirrored, and hin_valid at the east end of the north edge
width=$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;/\1/p' "$def")
sed -e '/u_hs_e1[./][^ ]* RM_IHPSG13_1P_256x64_c2_bm_bist/s/) N ;/) FS ;/' \
    -e "/^    - hin_valid /,/;/s/PLACED ( [0-9]* /PLACED ( $((width - 20000)) /" "$def" > "$work/bad.def"
python3 scripts/check_floorplan.py --def "$work/bad.def" "$@" > "$work/bad.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "u_hs_e1 is FS" "$work/bad.log" && grep -q "pin hin_valid" "$work/bad.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL the doctored layout was not caught (exit $status)"
  tail -20 "$work/bad.log"
fi

# a synthesized netlist with a cell that no LEF holds
printf 'module quad_engine();\n  sg13g2_no_such_cell _1_ (\n  );\nendmodule\n' > "$work/bad.v"
python3 scripts/check_floorplan.py --def "$def" "$@" --netlist "$work/bad.v" > "$work/bad_netlist.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "1 masters of no known size" "$work/bad_netlist.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL the netlist with an unknown cell was not caught (exit $status)"
  tail -20 "$work/bad_netlist.log"
fi

# release 1.1's outline
sed -e 's/^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* ) ;/DIEAREA ( 0 0 ) ( 1841760 1323000 ) ;/' "$def" > "$work/wide.def"
grep -q '^DIEAREA ( 0 0 ) ( 1841760 1323000 ) ;' "$work/wide.def" || { echo "FAIL no DIEAREA to widen"; failed=$((failed + 1)); }
python3 scripts/check_floorplan.py --def "$work/wide.def" "$@" > "$work/wide.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "starting utilisation 44.4%, outside 52.5% to 54.0%" "$work/wide.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL release 1.1's outline was not caught (exit $status)"
  tail -20 "$work/wide.log"
fi

# an outline 5% narrower
narrow=$(awk '/^DIEAREA/ {printf "%d", $7 * 0.95; exit}' "$def")
sed -e "s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( $narrow \1 ) ;/" "$def" > "$work/narrow.def"
grep -q "^DIEAREA ( 0 0 ) ( $narrow " "$work/narrow.def" || { echo "FAIL no DIEAREA to narrow"; failed=$((failed + 1)); }
python3 scripts/check_floorplan.py --def "$work/narrow.def" "$@" > "$work/narrow.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "starting utilisation 5[4-9]\.[0-9]%, outside 52.5% to 54.0%" "$work/narrow.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL the narrower outline was not caught (exit $status)"
  tail -20 "$work/narrow.log"
fi

echo "floorplan check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
