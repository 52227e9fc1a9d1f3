#!/bin/sh
# Writes the SRAM view lists of the kit, less the withdrawn macro, and a make
# include with the standard-cell views. Nothing in the kit is copied or changed.
set -eu

out=${1:-build/kit}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram

withdrawn=RM_IHPSG13_1P_512x64_c2_bm_bist

for path in "$sram/lef" "$sram/lib" "$sram/gds" "$sram/verilog" "$sram/cdl"; do
  [ -d "$path" ] || { echo "setup_kit: $path is missing" >&2; exit 1; }
done

mkdir -p "$out"

# one list a view, kit paths one a line
write_list() {
  list=$1
  shift
  ls -1 "$@" | grep -v "/${withdrawn}[_.]" > "$out/$list.tmp"
  [ -s "$out/$list.tmp" ] || { echo "setup_kit: no files for $list" >&2; exit 1; }
  mv "$out/$list.tmp" "$out/$list"
}

write_list sram_lef.list "$sram"/lef/*.lef
write_list sram_lib_slow.list "$sram"/lib/*_slow_1p08V_125C.lib
write_list sram_lib_typ.list "$sram"/lib/*_typ_1p20V_25C.lib
write_list sram_lib_fast.list "$sram"/lib/*_fast_1p32V_m55C.lib
write_list sram_gds.list "$sram"/gds/*.gds
write_list sram_verilog.list "$sram"/verilog/*.v
write_list sram_cdl.list "$sram"/cdl/*.cdl

# technology and standard cells as the sign-off reads them, from the open flow's copy of the kit
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
for path in "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "$platform/gds/sg13g2_stdcell.gds"; do
  [ -f "$path" ] || { echo "setup_kit: $path is missing" >&2; exit 1; }
done
{
  echo "KIT_TECH_LEF := $platform/lef/sg13g2_tech.lef"
  echo "KIT_CELL_LEF := $platform/lef/sg13g2_stdcell.lef"
  echo "KIT_CELL_GDS := $platform/gds/sg13g2_stdcell.gds"
  echo "KIT_LIB_slow := $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  echo "KIT_LIB_typ := $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  echo "KIT_LIB_fast := $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
  echo "KIT_SRAM_LISTS := $(cd "$out" && pwd)"
} > "$out/kit.mk.tmp"
mv "$out/kit.mk.tmp" "$out/kit.mk"
