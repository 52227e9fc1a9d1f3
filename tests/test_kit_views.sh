#!/bin/sh
# The SRAM view lists must equal the kit's folders less exactly the withdrawn
# macro's files, and the comparison must reject a list with anything else amiss.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_1P_512x64_c2_bm_bist
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# prints what differs between a list and the kit's files; silent when the only gap is the withdrawn macro
compare() {
  list=$1
  shift
  ls -1 "$@" | sort > "$work/kit"
  sort "$list" > "$work/list"
  comm -23 "$work/kit" "$work/list" | grep -v "/${withdrawn}[_.]" | sed 's/^/missing: /'
  comm -13 "$work/kit" "$work/list" | sed 's/^/extra: /'
  [ "$(comm -23 "$work/kit" "$work/list" | grep -c "/${withdrawn}[_.]")" -ge 1 ] || echo "withdrawn macro not dropped"
  grep "$withdrawn" "$list" | sed 's/^/withdrawn: /'
}

sh "$root/scripts/setup_kit.sh" "$work/kit_out" || { echo "FAIL setup_kit"; exit 1; }

passed=0
failed=0
check() {
  name=$1
  shift
  found=$(compare "$work/kit_out/$name" "$@")
  if [ -z "$found" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    echo "$found"
  fi
}

check sram_lef.list "$kit"/lef/*.lef
check sram_lib_slow.list "$kit"/lib/*_slow_1p08V_125C.lib
check sram_lib_typ.list "$kit"/lib/*_typ_1p20V_25C.lib
check sram_lib_fast.list "$kit"/lib/*_fast_1p32V_m55C.lib
check sram_gds.list "$kit"/gds/*.gds
check sram_verilog.list "$kit"/verilog/*.v
check sram_cdl.list "$kit"/cdl/*.cdl

# every Liberty file of the kit is in exactly one corner list
all=$(cat "$work/kit_out"/sram_lib_*.list | wc -l)
kept=$(ls -1 "$kit"/lib/*.lib | grep -vc "/${withdrawn}_")
if [ "$all" -eq "$kept" ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "FAIL liberty corners: $all listed, $kept in the kit"; fi

# the comparison itself must catch a list that also lost another macro
grep -v RM_IHPSG13_1P_256x64_c2_bm_bist "$work/kit_out/sram_lef.list" > "$work/bad.list"
if [ -n "$(compare "$work/bad.list" "$kit"/lef/*.lef)" ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "FAIL comparison missed a dropped macro"; fi

echo "kit views: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
