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
# spare clusters marked by an obstruction on the top metal, drawn in its colour
set block [ord::get_db_block]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_x\d+y\d+)_} [$inst getName] - cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# about 2 um a pixel, so that cells show at both levels
set die [[ord::get_db_block] getDieArea]
set width [expr {min(3200, max(1600, [$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] / 2))}]
save_image -width [expr {int($width)}] $::env(IMAGE_OUT)
