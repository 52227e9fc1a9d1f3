# a buffer at each switching port that meets logic directly, beside its pin
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set clock_ports [lmap clock [all_clocks] {get_property [get_property $clock sources] name}]
set added 0
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
  # a net that an earlier stage buffered and kept
  if {[$net isDoNotTouch]} continue
  set buffered 1
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
  } else {
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
        set buffered 1
      }
    }
  }
  if {$buffered} continue

  # names that an earlier stage took are skipped
  incr added
  while {[$block findInst "port_buffer_[incr index]"] ne "NULL"} {}
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$index"]
  set inner [odb::dbNet_create $block "port_buffer_${index}_net"]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    set groups {}
    foreach iterm [$net getITerms] {
      dict set groups [[$iterm getInst] getGroup] 1
      $iterm disconnect
      $iterm connect $inner
    }
    set group [lindex [dict keys $groups] 0]
    if {[info exists port_buffers_join_groups] && $port_buffers_join_groups && [dict size $groups] == 1 && $group ne "NULL"} {
      $group addInst $buffer
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    # repair would otherwise move critical loads back onto the port
    $net setDoNotTouch 1
  } else {
    # the net keeps the port's name in the netlist, so it gives it up with the port
    $net rename "port_driver_${index}_net"
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $inner setDoNotTouch 1
  }
}
puts "port buffers: $added added"
global_connect
