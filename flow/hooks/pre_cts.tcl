# Before clock tree synthesis

# Estimate clock wires on M5, the layer that carries the tree's trunks
set_wire_rc -clock -layer M5

# Note each macro clock pin and the register beside it on the same net
set block [ord::get_db_block]
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}

set register_pins {}
foreach pin [sta::all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] getName] ni $macro_masters } {
    dict lappend register_pins [[$iterm getNet] getName] $iterm
  }
}

# Every macro pin on the net of a timed clock pin is a clock pin (a register file has one for each port)
set ::macro_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] ni $macro_masters || [dict exists $::macro_clock_pins [$inst getName]] } {
    continue
  }
  set net [$iterm getNet]
  foreach clock_pin [$inst getITerms] {
    if { [$clock_pin getNet] ne $net } {
      continue
    }
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach register [dict get $register_pins [$net getName]] {
      lassign [$register getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest $register
        set nearest_distance $distance
      }
    }
    dict lappend ::macro_clock_pins [$inst getName] \
      [list [[$clock_pin getMTerm] getName] [[$nearest getInst] getName] $pin_x $pin_y]
  }
}

# Take the macro clock pins off the net, because the tree builder would give all macros a tree of their own
dict for {macro pins} $::macro_clock_pins {
  foreach entry $pins {
    [[$block findInst $macro] findITerm [lindex $entry 0]] disconnect
  }
}
puts "cts: [dict size $::macro_clock_pins] macros taken off the clock nets"
