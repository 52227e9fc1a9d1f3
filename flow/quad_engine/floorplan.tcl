source flow/common/libraries.tcl
source flow/quad_engine/settings.tcl

read_verilog $::env(FLOW_IN)
link_design quad_engine
source flow/common/timing_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(FLOW_PLATFORM)/make_tracks.tcl

# hit store: two facing pairs stacked on the south edge, from the south
# u_hs_e0 pins up, even channel, u_hs_e1 pins down, u_hs_o0 pins up, odd channel, u_hs_o1 pins down
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set sram_rows [expr {int(ceil($sram_height / $row_height))}]

foreach bank $sram_banks {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp "(^|\[./\])${bank}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $sram_master under $bank"
  }
  set bank_inst($bank) [lindex $found 0]
}

set row_of(u_hs_e0) 0
set row_of(u_hs_e1) [expr {$sram_rows + $channel_rows}]
set row_of(u_hs_o0) [expr {2 * $sram_rows + $channel_rows}]
set row_of(u_hs_o1) [expr {3 * $sram_rows + 2 * $channel_rows}]
set orient_of(u_hs_e0) MX
set orient_of(u_hs_e1) R0
set orient_of(u_hs_o0) MX
set orient_of(u_hs_o1) R0
foreach bank $sram_banks {
  set y [expr {$core_y + $row_of($bank) * $row_height}]
  place_macro -macro_name [$bank_inst($bank) getName] -location [list $core_x $y] -orientation $orient_of($bank) -exact
  $bank_inst($bank) setPlacementStatus FIRM
}
set stack_top [expr {$core_y + (4 * $sram_rows + 2 * $channel_rows) * $row_height}]
puts "floorplan: hit-store stack [format %.2f $sram_width] x [format %.2f [expr {$stack_top - $core_y}]] um"
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the cells from each pair's DOUT pins to the first flops: bank mux and capture flops
proc read_cone {macros} {
  set cone {}
  set pending {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet] 0
      }
    }
  }
  while {[llength $pending]} {
    lassign $pending net depth
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $cone $inst]} continue
      dict set cone $inst 1
      if {[[$inst getMaster] isSequential] || $depth >= 3} continue
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [llength [$next getITerms]] <= 5} {
          lappend pending $next [expr {$depth + 1}]
        }
      }
    }
  }
  # and the flops that steer the mux, such as the buffer select
  foreach inst [dict keys $cone] {
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        set driver [$source getInst]
        if {[$source isOutputSignal] && [[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
          dict set cone $driver 1
        }
      }
    }
  }
  dict keys $cone
}

# channels: one row kept free for the hold cells of the SRAM inputs, and the rest fenced for the read cone
foreach {lower upper channel} {u_hs_e0 u_hs_e1 even_channel u_hs_o0 u_hs_o1 odd_channel} {
  set bottom [expr {$core_y + ($row_of($lower) + $sram_rows) * $row_height}]
  set top [expr {$core_y + $row_of($upper) * $row_height}]
  set middle [expr {$core_y + ($row_of($lower) + $sram_rows + $channel_rows / 2) * $row_height}]
  set right [expr {$core_x + $sram_width}]
  create_blockage -region [list $core_x $middle $right [expr {$middle + $row_height}]]

  set region [odb::dbRegion_create $block $channel]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($core_x * $dbu)}] [expr {round(($bottom + $macro_halo) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($middle * $dbu)}]
  odb::dbBox_create $region [expr {round($core_x * $dbu)}] [expr {round(($middle + $row_height) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($top - $macro_halo) * $dbu)}]
  set group [odb::dbGroup_create $region $channel]
  set cone [read_cone [list $bank_inst($lower) $bank_inst($upper)]]
  foreach inst $cone {
    $group addInst $inst
  }
}
source flow/common/adopt_buffers.tcl

# pins on the north edge
set_routing_layers -signal $signal_layers
set die_width_dbu [[$block getDieArea] dx]
foreach {group share patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set from [expr {[lindex $share 0] * $die_width}]
  set to [expr {[lindex $share 1] * $die_width}]
  set_io_pin_constraint -pin_names $names -region top:$from-$to
}
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# power grid
source flow/quad_engine/grid.tcl

source flow/common/save.tcl
