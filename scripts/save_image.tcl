foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the picture shows cells and macros: supply straps and their pins are taken off this copy
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
# about 2 um a pixel, so that cells show at both levels
set die [[ord::get_db_block] getDieArea]
set width [expr {min(3200, max(1600, [$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] / 2))}]
save_image -width [expr {int($width)}] $::env(IMAGE_OUT)
