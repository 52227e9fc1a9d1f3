# clock buffers and inverters whose output slew exceeds the bound take the next drive strength until
# it holds, since a weak driver that the tree gave a long wire clocks its branch late
proc size_clock_drivers {bound} {
  set stronger {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
  }
  set sized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      set master [[$inst getMaster] getName]
      set first $master
      while {[get_property $pin slew_max] > $bound && [dict exists $stronger $master]} {
        set master [dict get $stronger $master]
        replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $master
      }
      if {$master ne $first} {
        puts [format "clock tree: %s from %s to %s, slew %.3f ns" [$inst getName] $first $master [get_property $pin slew_max]]
        incr sized
      }
    }
  }
  puts "clock tree: $sized drivers sized up for a slew bound of $bound ns"
}
