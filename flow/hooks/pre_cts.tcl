# Before clock tree synthesis

# Take the planned latency off, because the tree is built and timed from here on
source [file join [file dirname [info script]] .. clock tree_latency.tcl]
unset_tree_latency

# Estimate clock wires on M5, the layer that carries the tree's trunks
set_wire_rc -clock -layer M5

# Size every clock gate up, so that it drives the first buffer of its branch with a sharp edge (ICGx1 gave
# 70 to 136 ps of slew there at the typical corner)
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master } {
    $inst swapMaster $gate_master
  }
}

# Put a root buffer at each clock pin, so that the port's weak driver sees one short wire
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] found x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name [get_full_name $port]_root -net_name [get_full_name $port]_root
  }
}

# Note each macro clock pin and the register beside it on the same net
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
