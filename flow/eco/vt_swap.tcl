# Threshold-voltage swaps on the routed block

# Every flavor of an ASAP7 cell has the same layout, so these swaps leave the routed wires valid. Slacks from
# find_timing_paths and get_property are in the library's unit (ps), and sta::worst_slack_cmd in seconds.

proc worst_slack_ps { min_max } {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# Collect the data pins of the paths below a slack, up to the first pin on a clock net
# A timing query after a swap invalidates the paths found, so the pins are collected first.
proc path_pins { delay slack_ps } {
  set block [ord::get_db_block]
  set pin_names {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $slack_ps -group_path_count 2000 \
                  -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      set sta_net [get_nets -quiet -of_objects $pin]
      if { $sta_net ne "" && $sta_net ne "NULL" } {
        set net [$block findNet [get_full_name $sta_net]]
        if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
          break
        }
      }
      lappend pin_names [get_full_name $pin]
    }
  }
  return [lsort -unique $pin_names]
}

# Worst slack of the other kind at each cell of the given pins
proc cell_slacks { pin_names property } {
  set cells [dict create]
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" || $pin eq "NULL" } {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell eq "" || $cell eq "NULL" } {
      continue
    }
    set inst_name [get_full_name $cell]
    set slack [get_property $pin $property]
    if { $slack eq "" } {
      continue
    }
    if { ![dict exists $cells $inst_name] || $slack < [dict get $cells $inst_name] } {
      dict set cells $inst_name $slack
    }
  }
  return $cells
}

# Swap the combinational cells of the paths below a slack to another flavor, round by round
# A cell is swapped only where its slack of the other kind stays above the guard. The flavors list runs from
# the fastest to the slowest, and step is -1 to speed a path up or +1 to slow it down.
proc swap_paths { delay slack_ps guard_ps step label } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flavors {SL L R}
  set other [expr {$delay eq "max" ? "slack_min" : "slack_max"}]
  set swaps [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set swapped 0
    dict for {inst_name slack} [cell_slacks [path_pins $delay $slack_ps] $other] {
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" || $slack < $guard_ps } {
        continue
      }
      set name [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavor] } {
        continue
      }
      set index [expr {[lsearch $flavors $flavor] + $step}]
      if { $index < 0 || $index >= [llength $flavors] } {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_[lindex $flavors $index]]
      if { $twin == "NULL" } {
        continue
      }
      $inst swapMaster $twin
      dict set swaps [$inst getName] [$twin getName]
      incr swapped
    }
    puts "eco: $label round $round swapped $swapped cells, setup [format %.1f [worst_slack_ps max]] ps,\
      hold [format %.1f [worst_slack_ps min]] ps"
    if { $swapped == 0 } {
      break
    }
  }
  return $swaps
}

# Swap the drivers of clock pins slower than the limit to their SLVT twins
proc sharpen_clock_leaves { limit_ps } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set drivers [dict create]
  set driver_insts [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew <= $limit_ps } {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if { ![dict exists $drivers $name] || [dict get $drivers $name] < $slew } {
        dict set drivers $name $slew
        dict set driver_insts $name [sta::sta_to_db_inst $cell]
      }
    }
  }

  # Take each driver's instance from the timer, and write the database's name into the plan, because a gate's
  # name holds brackets that the database escapes and the timer does not
  set swaps [dict create]
  dict for {name slew} $drivers {
    set inst [dict get $driver_insts $name]
    set master [[$inst getMaster] getName]
    if { ![regsub {^(BUF[^_]*_ASAP7_75t)_(L|R)$} $master {\1_SL} twin_name] } {
      puts "eco: clock driver $name ($master) left as it is, worst pin slew [format %.1f $slew] ps"
      continue
    }
    $inst swapMaster [$db findMaster $twin_name]
    dict set swaps [$inst getName] $twin_name
    puts [format "eco: clock driver %s %s to %s, worst pin slew %.1f ps" $name $master $twin_name $slew]
  }
  return $swaps
}

# Slowest slew at a net's loads, in ps
proc worst_load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# Data nets whose slowest load is still above the slew limit
proc slow_data_nets { limit_ps } {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set worst [worst_load_slew $net]
    if { $worst > $limit_ps } {
      lappend names [$net getName]
      puts [format "eco: net %s still at %.1f ps of slew" [$net getName] $worst]
    }
  }
  return $names
}

# Swap the drivers of data nets whose slowest pin is above the slew limit to their SLVT twins
# A driver is swapped only where its hold slack stays above the guard, because the faster edge also comes earlier.
proc sharpen_slow_nets { limit_ps guard_ps } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps [dict create]
  set checked 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set worst [worst_load_slew $net]
    incr checked
    if { $driver eq "" || $worst <= $limit_ps } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
    set hold [get_property $output slack_min]
    if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || ![regsub {^(.*_ASAP7_75t)_(L|R)$} $master {\1_SL} twin_name] \
           || ($hold ne "" && $hold < $guard_ps) } {
      puts [format "eco: data driver %s (%s) left as it is, worst pin slew %.1f ps" [$inst getName] $master $worst]
      continue
    }
    $inst swapMaster [$db findMaster $twin_name]
    dict set swaps [$inst getName] $twin_name
    puts [format "eco: data driver %s %s to %s, worst pin slew %.1f ps" [$inst getName] $master $twin_name $worst]
  }
  puts "eco: $checked data nets checked for slew, [dict size $swaps] drivers swapped"
  return $swaps
}

# Worst setup and hold slack at each loaded corner
proc report_slack_by_corner { label } {
  foreach corner $::env(CORNERS) {
    set line [format "eco: %-7s" $corner]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      append line [format " %s %7.1f ps" $check $worst]
    }
    puts "$line $label"
  }
}
