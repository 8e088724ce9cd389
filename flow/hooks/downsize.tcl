# Area recovery after global route

# Synthesis maps most gates at xp5 and the repair after placement sizes up, so many cells on paths with hundreds of
# ps to spare are larger than they need to be. Run 030's block reached global route at 8,837 um2 of standard cells
# against the 8,800 um2 goal, with 700 um2 above the smallest size of each cell's family.
source [file join [file dirname [info script]] .. eco vt_swap.tcl]

# Map each master to the next smaller one of its family and flavor
set smaller_master [dict create]
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base size flavor] } {
      dict lappend families $base/$flavor [list [expr {[$master getWidth] * [$master getHeight]}] $master]
    }
  }
}
dict for {family members} $families {
  set previous ""
  foreach member [lsort -integer -index 0 $members] {
    lassign $member area master
    if { $previous ne "" && [lindex $previous 0] < $area } {
      dict set smaller_master [$master getName] [lindex $previous 1]
    }
    set previous $member
  }
}

# Sum the standard-cell area without taps, in um2
proc standard_cell_area {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match TAP* [$master getName]] } {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  return $area
}

# Find the combinational cells whose output has DOWNSIZE_SLACK of setup to spare
# Clock cells, hold and port buffers and the register-file branch buffers keep their size, because each was sized
# for a clock, hold or interface reason that setup slack does not show.
set block [ord::get_db_block]
set area_before [standard_cell_area]
set margin [stage_margin "global route"]
set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $smaller_master $master_name] || [regexp {^(DFF|SDF|DHL|DLL|ICG|HB|TIE)} $master_name] \
         || [regexp {^(input|output|macro_|clkbuf|delaybuf|clkload|hold)} [$inst getName]] } {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set output $iterm
    }
  }
  if { $output eq "" || [[$output getNet] getSigType] ne "SIGNAL" } {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if { $slack ne "" && $slack > $::env(DOWNSIZE_SLACK) } {
    lappend candidates [list $inst $pin $master_name]
  }
}

# Downsize them one step, then undo those whose net has a pin over DOWNSIZE_SLEW, until none is left
global_route -start_incremental
set downsized [dict create]
foreach candidate $candidates {
  lassign $candidate inst pin master_name
  $inst swapMaster [dict get $smaller_master $master_name]
  dict set downsized [$inst getName] [list $inst $master_name]
}

# A swap drops the parasitics of the cell's nets, so each round estimates them again before reading slews
set slew_undone 0
for { set round 1 } { $round <= 5 } { incr round } {
  estimate_parasitics -global_routing
  set undone 0
  dict for {name entry} $downsized {
    lassign $entry inst master_name
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set worst [worst_load_slew [$iterm getNet]]
        set output_slew [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $output_slew)}]
      }
    }
    if { $worst > $::env(DOWNSIZE_SLEW) } {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      dict unset downsized $name
      incr undone
    }
  }
  incr slew_undone $undone
  if { $undone == 0 } {
    break
  }
}
estimate_parasitics -global_routing
puts [format "downsize: %d cells with %.0f ps to spare downsized, %d undone for slew, setup %.1f ps" \
  [dict size $downsized] $::env(DOWNSIZE_SLACK) $slew_undone [worst_slack_ps max]]

# Undo the downsized cells on paths below the stage margin, round by round
for { set round 1 } { $round <= 10 && [worst_slack_ps max] < $margin } { incr round } {
  set undone 0
  foreach pin_name [path_pins max $margin] {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if { [dict exists $downsized $name] } {
      lassign [dict get $downsized $name] inst master_name
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      dict unset downsized $name
      incr undone
    }
  }
  estimate_parasitics -global_routing
  puts [format "downsize: round %d undid %d cells, setup %.1f ps" $round $undone [worst_slack_ps max]]
  if { $undone == 0 } {
    break
  }
}

# Legalize and route the changed nets again
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "downsize: %d cells kept smaller, standard cells %.1f to %.1f um2, setup %.1f ps, hold %.1f ps" \
  [dict size $downsized] $area_before [standard_cell_area] [worst_slack_ps max] [worst_slack_ps min]]
