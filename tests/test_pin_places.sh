#!/bin/sh
# The top's held pin places must stop the flow where they cannot hold. scripts/pin_places.py must
# write a pin of a small abstract and refuse a pin of two shapes and a pin on no edge. The top's
# floorplan, run in a copy of flow/ on the synthesized netlist, must place every port where the
# committed table says, and stop on a table that lacks a port, on one that holds a place for a name
# that is no port, and on one whose place for trk_sof stands 5 um inside the east edge.
# PNR_STAGE is the command that runs flow/helix_finder/floorplan.tcl with the FLOW_* variables set.
set -u
[ -n "${PNR_STAGE:-}" ] || { echo "test pin places: PNR_STAGE is not set"; exit 1; }
root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "pass: $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; [ -f "$2" ] && tail -15 "$2"; }

# the generator on small abstracts
lef() {
  cat > "$work/$1.lef" <<EOF
MACRO helix_finder
  SIZE 100 BY 50 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 10.1 49.28 10.3 50 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        $2
    END
  END b
END helix_finder
EOF
}
lef good "RECT 99.28 20.1 100 20.3 ;"
lef two "RECT 99.28 20.1 100 20.3 ;
        RECT 99.28 30.1 100 30.3 ;"
lef inside "RECT 90 20.1 90.72 20.3 ;"

python3 scripts/pin_places.py --lef "$work/good.lef" --level helix_finder --source test --out "$work/good.tcl" > "$work/good.log" 2>&1
if [ $? -eq 0 ] && grep -qx '  {a} {Metal4 north 10.200 49.640 0.200 0.720}' "$work/good.tcl" \
    && grep -qx '  {b} {Metal3 east 99.640 20.200 0.720 0.200}' "$work/good.tcl"; then
  pass "generator writes both pins of a small abstract"
else
  fail "generator on a small abstract" "$work/good.log"
fi
for case in two:"has 2 shapes" inside:"touches 0 edges"; do
  name=${case%%:*}
  message=${case#*:}
  python3 scripts/pin_places.py --lef "$work/$name.lef" --level helix_finder --source test --out "$work/$name.tcl" > "$work/$name.log" 2>&1
  if [ $? -ne 0 ] && grep -q "pin places: b .*$message" "$work/$name.log"; then
    pass "generator refuses a pin: $message"
  else
    fail "generator took a pin of the '$name' abstract" "$work/$name.log"
  fi
done

# the floorplan in a copy of the flow with a table of the case's own
floorplan() {
  rm -rf "$work/tree"
  mkdir -p "$work/tree"
  cp -r "$root/flow" "$root/tools" "$work/tree/"
  python3 - "$work/tree/flow/helix_finder/pin_places.tcl" "$1" <<'PY'
import re, sys
path, case = sys.argv[1:]
text = open(path).read()
if case == "missing":
    text, count = re.subn(r"^  \{hit0_data\[0\]\} .*\n", "", text, flags=re.M)
elif case == "extra":
    text, count = re.subn(r"^\}$", "  {no_such_port} {Metal4 north 100.000 1863.180 0.200 0.720}\n}", text, flags=re.M)
elif case == "inside":
    def inward(match):
        return f"{match.group(1)}{float(match.group(2)) - 5:.3f}{match.group(3)}"
    text, count = re.subn(r"^(  \{trk_sof\} \{Metal3 east )(\S+)( .*)$", inward, text, flags=re.M)
else:
    count = 1
if count != 1:
    sys.exit(f"case {case}: {count} lines changed")
open(path, "w").write(text)
PY
  [ $? -eq 0 ] || return 2
  (cd "$work/tree" && FLOW_OUT="$work/tree/floorplan" FLOW_BUILD="$work/tree" sh -c "$PNR_STAGE") > "$work/$1.floorplan.log" 2>&1
}

floorplan held
status=$?
count=$(awk '/^set pin_places/ {on = 1; next} /^\}/ {on = 0} on' flow/helix_finder/pin_places.tcl | wc -l)
if [ $status -eq 0 ] && grep -q "^floorplan: $count ports at their held places" "$work/held.floorplan.log"; then
  pass "floorplan places all $count ports of the committed table"
else
  fail "floorplan on the committed table (exit $status)" "$work/held.floorplan.log"
fi
for case in missing:"port hit0_data\[0\] has no held place" extra:"holds a place for no_such_port, which is no port" \
    inside:"port trk_sof "; do
  name=${case%%:*}
  message=${case#*:}
  floorplan "$name"
  status=$?
  if [ $status -ne 0 ] && [ $status -ne 2 ] && grep -q "floorplan: .*$message" "$work/$name.floorplan.log"; then
    pass "floorplan stops on the '$name' table: $(grep -m1 "floorplan: .*$message" "$work/$name.floorplan.log")"
  else
    fail "floorplan did not stop on the '$name' table as expected (exit $status)" "$work/$name.floorplan.log"
  fi
done

echo "pin places: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 7 ]
