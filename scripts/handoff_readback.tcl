# reads one level's hand-off abstract and its timing model at one corner back in the open timer:
# the abstract's block and supply pins, the model's cell, and every port of the level's netlist on
# both; then times the model alone under the hand-off constraints' port budgets and writes the
# slack at each port (RB_* variables from the Makefile)
proc fail {text} {
  puts "handoff readback: FAIL: $text"
  exit 1
}
set level $::env(RB_LEVEL)

foreach lef $::env(RB_TECH_LEFS) {
  read_lef $lef
}
read_lef $::env(RB_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$::env(RB_LEF) has no macro $level"
}
if {[$master getType] ne "BLOCK"} {
  fail "$level in $::env(RB_LEF) is of class [$master getType], not BLOCK"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]:[$mterm getSigType]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
if {![llength [lsearch -all $supplies *:POWER]] || ![llength [lsearch -all $supplies *:GROUND]]} {
  fail "$level in $::env(RB_LEF) lacks a power or a ground pin: $supplies"
}

foreach lib $::env(RB_KIT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(RB_LIB)
if {![llength [get_lib_cells -quiet */$level]]} {
  fail "$::env(RB_LIB) has no cell $level"
}
read_verilog $::env(RB_WRAPPER)
link_design ${level}_wrapper

# each port of the netlist reaches a pin of the model and a pin of the abstract
set ports [lsort -dictionary [lmap p [get_ports *] {get_full_name $p}]]
set missing {}
foreach port $ports {
  if {![llength [get_pins -quiet u_$level/$port]] || [get_property [get_pins u_$level/$port] lib_pin_name] eq ""} {
    lappend missing "model:$port"
  }
  if {$port ni $lef_pins} {
    lappend missing "abstract:$port"
  }
}
foreach pin $lef_pins {
  if {$pin ni $ports} {
    lappend missing "netlist:$pin"
  }
}
if {[llength $missing]} {
  fail "ports missing on one side: [lrange $missing 0 20] ([llength $missing] in all)"
}
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
puts "handoff readback: $level abstract [format %.2f $width] x [format %.2f $height] um, [llength $lef_pins] signal pins, supplies [join $supplies {, }]; model [file tail $::env(RB_LIB)] with all [llength $ports] ports"

read_sdc $::env(RB_SDC)
set out [open $::env(RB_OUT) w]
puts $out "port\tdirection\tsetup\thold"
foreach port $ports {
  set object [get_ports $port]
  puts $out "$port\t[get_property $object direction]\t[get_property $object slack_max]\t[get_property $object slack_min]"
}
close $out
