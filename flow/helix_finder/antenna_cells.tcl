# the router's own antenna check misses the nets into the engines, so a diode stands beside each
# engine input and beside each gate that an engine output drives
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set protected {}

# the group of the fenced region that holds a point, or NULL
proc region_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# the site nearest a pin, on the row nearest it
proc site_beside {x y} {
  set best ""
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "antenna cells: no row reaches x [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]"
  }
  set box [$best getBBox]
  set pitch [$best getSpacing]
  set site_x [expr {[$box xMin] + $pitch * (($x - [$box xMin]) / $pitch)}]
  return [list $site_x [$box yMin]]
}

# each diode joins the group of the fence it stands in, or legalisation moves it out of the fence
proc add_diode {pin x y group} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "engine_diode_[incr ::diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm A] connect [$pin getNet]
  lappend ::protected $inst $pin
}

foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne $engine_master} continue
  foreach iterm [$engine getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lassign [site_beside $x $y] site_x site_y
      set group [region_group [expr {$site_x + [$diode getWidth] / 2}] [expr {$site_y + [$diode getHeight] / 2}]]
      add_diode $iterm $site_x $site_y $group
    } else {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || $gate eq $engine || [[$gate getMaster] getName] eq $engine_master} continue
        lassign [$load getAvgXY] found x y
        lassign [site_beside $x $y] site_x site_y
        add_diode $load $site_x $site_y [$gate getGroup]
      }
    }
  }
}
puts "antenna cells: $diodes beside the engines' pins and the gates they drive"
global_connect
detailed_placement
check_placement

# a diode guards its pin only while the wire between them stays short
set worst 0.0
set worst_name ""
foreach {inst pin} $protected {
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name "[$inst getName] at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
}
puts "antenna cells: farthest diode [format %.2f $worst] um from its pin ($worst_name), at most $diode_reach"
if {$worst > $diode_reach} {
  error "antenna cells: $worst_name stands [format %.2f $worst] um from its pin, over $diode_reach"
}
