source flow/common/libraries.tcl
source flow/helix_finder/settings.tcl

read_verilog $::env(FLOW_IN)
link_design helix_finder
source flow/common/timing_setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_instance {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])${path}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name at $path"
  }
  return [lindex $found 0]
}

set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set engine [$db findMaster $engine_master]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# top cells, without the engines and memories, and those of the units at the east end
set cell_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {$unit in $east_units} {
    set east_area [expr {$east_area + $area}]
  }
}

# four engines in a row, the spine across the die above them
set engine_pitch [expr {$site_width * ceil(($engine_width + $engine_channel) / $site_width)}]
set core_width [expr {3 * $engine_pitch + $engine_width}]
set east_logic [expr {$east_area * $cell_growth / ($engine_width * $east_density)}]
set spine_height [expr {$sram_height + 2 * $sram_halo + $wiring_band + $east_logic}]
set spine_height [expr {$row_height * ceil($spine_height / $row_height)}]
set core_height [expr {$engine_height + $engine_halo + $spine_height}]
set core_height [expr {$row_height * ceil($core_height / $row_height)}]
set core_width [expr {$site_width * ceil($core_width / $site_width)}]
puts "floorplan: top cells [format %.0f $cell_area] um2, [format %.0f $east_area] at the east end, east logic [format %.1f $east_logic] um, spine [format %.1f $spine_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(FLOW_PLATFORM)/make_tracks.tcl

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# engines along the south edge, u_eng0 west, all R0
set x $core_x
foreach name $engine_instances {
  set inst [find_instance $engine_master $name]
  place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $engine_pitch}]
}

# segment memories side by side against the north edge above u_eng3, pins down to the spine's logic
set x [expr {$core_x + 3 * $engine_pitch + $engine_width - 2 * $sram_width}]
set x [expr {$site_width * floor($x / $site_width)}]
set y [expr {$core_top - $sram_height}]
foreach name $sram_instances {
  set inst [find_instance $sram_master $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width}]
}
cut_rows -halo_width_x $engine_halo -halo_width_y $engine_halo

# keep the channels between engines free of cells
set x $core_x
foreach name [lrange $engine_instances 0 end-1] {
  create_blockage -region [list [expr {$x + $engine_width}] $core_y [expr {$x + $engine_pitch}] [expr {$core_y + $engine_height}]]
  set x [expr {$x + $engine_pitch}]
}

# spine regions above the engines
set spine_bottom [expr {$core_y + $engine_height + $engine_halo}]
set spine_top [expr {[$core yMax] - round($free_share * $spine_height * $dbu)}]
# regions of part of the height (bands) take their columns out of the other regions over the same
# engine, since the detailed placer cannot legalise cells where two regions overlap
set bottom [expr {round($spine_bottom * $dbu)}]
set height [expr {$spine_top - $bottom}]
foreach {region_name span patterns} $spine_units {
  if {$region_name eq "free"} continue
  lassign $span engine_name x_low x_high y_low y_high
  set engine_box [[find_instance $engine_master $engine_name] getBBox]
  set west [expr {[$engine_box xMin] + round($x_low * [$engine_box dx])}]
  set east [expr {[$engine_box xMin] + round($x_high * [$engine_box dx])}]
  set region_box($region_name) [list $engine_name $west [expr {$bottom + round($y_low * $height)}] $east [expr {$bottom + round($y_high * $height)}]]
  if {$y_low > 0.0 || $y_high < 1.0} {
    lappend bands($engine_name) [list $west $east]
  }
}
foreach {region_name span patterns} $spine_units {
  if {$region_name eq "free"} continue
  lassign $region_box($region_name) engine_name west low east high
  set columns [list [list $west $east]]
  if {[info exists bands($engine_name)] && $low == $bottom && $high == $spine_top} {
    foreach band $bands($engine_name) {
      lassign $band band_west band_east
      set cut {}
      foreach column $columns {
        lassign $column column_west column_east
        if {$band_east <= $column_west || $band_west >= $column_east} {
          lappend cut $column
          continue
        }
        if {$band_west > $column_west} {
          lappend cut [list $column_west $band_west]
        }
        if {$band_east < $column_east} {
          lappend cut [list $band_east $column_east]
        }
      }
      set columns $cut
    }
  }
  set region [odb::dbRegion_create $block spine_$region_name]
  $region setRegionType INCLUSIVE
  foreach column $columns {
    odb::dbBox_create $region [lindex $column 0] $low [lindex $column 1] $high
  }
  set spine_group($region_name) [odb::dbGroup_create $region spine_$region_name]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set kept 0
  foreach {region_name span patterns} $spine_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$region_name ne "free"} {
          $spine_group($region_name) addInst $inst
        }
        set kept 1
        break
      }
    }
    if {$kept} break
  }
}
# unplaced logic in front of a band's registers joins the band named with it, because the
# distributor's target masks reach the first stage through gates of the top's own
foreach {band home} $band_drivers {
  set adopted 0
  foreach inst [$spine_group($band) getInsts] {
    set input [$inst findITerm D]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
      if {[$driver getGroup] eq "NULL"} {
        $spine_group($home) addInst $driver
        incr adopted
      }
    }
  }
  puts "floorplan: $adopted cells driving $band join $home"
}
source flow/common/adopt_buffers.tcl

# pins: every port where the table of held places has it (flow/helix_finder/pin_places.tcl, from
# a release's abstract), since the chip's wiring to the pins is fixed; a port that the table does
# not hold, or a held place that is no port, stops the floorplan, and so does a pin that comes out
# anywhere but on the table's shape
set_routing_layers -signal $signal_layers
set held_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_places $name]} {
    error "floorplan: port $name has no held place in the pin table"
  }
  lappend held_ports $name
}
dict for {name place} $pin_places {
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: the pin table holds a place for $name, which is no port"
  }
  lassign $place layer edge x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
foreach name $held_ports {
  lassign [dict get $pin_places $name] layer edge x y width height
  set bpins [[$block findBTerm $name] getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "floorplan: port $name has [llength $bpins] pins, not one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set want [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]] {
    expr {round($value * $dbu)}
  }]
  set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$want ne $have || [[$box getTechLayer] getName] ne $layer} {
    error "floorplan: port $name stands at $have on [[$box getTechLayer] getName], not at $want on $layer"
  }
  set outer [dict get [dict create west [$box xMin] east [$box xMax] south [$box yMin] north [$box yMax]] $edge]
  set boundary [dict get [dict create west 0 east [expr {round($die_width * $dbu)}] south 0 north [expr {round($die_height * $dbu)}]] $edge]
  if {$outer != $boundary} {
    error "floorplan: port $name ends at $outer, not on the $edge edge of the die ($boundary)"
  }
}
puts "floorplan: [llength $held_ports] ports at their held places"

source flow/helix_finder/grid.tcl

source flow/common/save.tcl
