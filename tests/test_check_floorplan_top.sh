#!/bin/sh
# The floorplan check must pass the top's placed layout, and fail a copy in which one register of
# the hit bus's first stage is moved 2 mm east, so that it stands over 1.5 mm from the registers
# on either side, and a copy in which one register of the second stage is moved 230 um north, out
# of its band but still over its engine.
set -u
def=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

python3 scripts/check_floorplan.py --def "$def" "$@" > "$work/good.log" 2>&1
if [ $? -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "FAIL the placed layout does not pass"; tail -20 "$work/good.log"; fi

# g_bus_stage[1]'s register of bit 0, 2,000 um further east
python3 - "$def" "$work/far.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- g_bus_stage\\\[1\\\]\.u_stage\.stage\\\[0\\\]\\\[0\\\]\S* \S+ \+ PLACED \( )(\d+)( \d+ \))")
text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 2000000) + m.group(3), text)
if count != 1:
    sys.exit(f"{count} registers of bit 0 of stage 1 found")
open(sys.argv[2], "w").write(text)
PY
if [ $? -ne 0 ]; then failed=$((failed + 1)); echo "FAIL no register to move"; fi
python3 scripts/check_floorplan.py --def "$work/far.def" "$@" > "$work/far.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "FAIL hit-bus connection of .* um, over 1500, .*g_bus_stage\[1\]\.u_stage\.stage\[0\]\[0\]" "$work/far.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL the moved stage register was not caught (exit $status)"
  tail -20 "$work/far.log"
fi

# g_bus_stage[2]'s register of bit 0, 230 um further north
python3 - "$def" "$work/north.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- g_bus_stage\\\[2\\\]\.u_stage\.stage\\\[0\\\]\\\[0\\\]\S* \S+ \+ PLACED \( \d+ )(\d+)( \))")
text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 230000) + m.group(3), text)
if count != 1:
    sys.exit(f"{count} registers of bit 0 of stage 2 found")
open(sys.argv[2], "w").write(text)
PY
if [ $? -ne 0 ]; then failed=$((failed + 1)); echo "FAIL no register to move north"; fi
python3 scripts/check_floorplan.py --def "$work/north.def" "$@" > "$work/north.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "FAIL 1 of .* cells kept in stage2 over u_eng2 lie elsewhere" "$work/north.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL the stage register moved out of its band was not caught (exit $status)"
  tail -20 "$work/north.log"
fi

echo "top floorplan check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
