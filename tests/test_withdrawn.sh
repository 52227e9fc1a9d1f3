#!/bin/sh
# The withdrawn-macro check must fail on a netlist and a GDS that hold the
# macro, pass on clean ones, and refuse to pass when it has nothing to read.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check="python3 $root/scripts/check_withdrawn.py"
cases=$root/tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
  want=$1
  shift
  $check "$@" > "$work/out" 2>&1
  got=$?
  if [ "$got" -eq "$want" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $want: $*"
    cat "$work/out"
  fi
}

expect 1 "$cases/withdrawn_store.v"
expect 0 "$cases/rebanked_store.v"
expect 1 "$cases/rebanked_store.v" "$cases/withdrawn_store.v"
expect 2
expect 2 "$work/absent.v"

# small layouts written here: one placing a cell of the withdrawn name, one without
python3 - "$work" <<'PY'
import sys
import klayout.db as db
for name, child in (("bad.gds", "RM_IHPSG13_1P_512x64_c2_bm_bist"), ("good.gds", "RM_IHPSG13_1P_256x64_c2_bm_bist")):
    layout = db.Layout()
    top = layout.create_cell("store")
    macro = layout.create_cell(child)
    macro.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans()))
    layout.write(f"{sys.argv[1]}/{name}")
PY
expect 1 "$work/bad.gds"
expect 0 "$work/good.gds"

echo "withdrawn macro: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
