# Hold repair on the routed block

# Size up the slowest clock leaves and buffer the hold endpoints below the margin at every loaded corner, then
# legalize and reroute only the nets whose pins were added or moved.
proc repair_routed_hold { margin_ps slew_limit_ps route_args } {
  set block [ord::get_db_block]
  report_slack_by_corner "before hold repair"

  # Note every cell's place and master
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # Sharpen the slowest clock pins, repair with the delay cells free, then legalize
  global_route -start_incremental
  sharpen_clock_leaves $slew_limit_ps
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $margin_ps
  detailed_placement
  check_placement

  # Unroute the nets of every new, moved or resized cell
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed cells new or changed,\
    [dict size $touched] nets to route again"

  # Route the touched nets
  global_route -end_incremental
  detailed_route {*}$route_args
  global_connect
}

# Size up the buffers that drive clock pins slower than the limit, two steps in the kit's buffer list
# The leaf nets of the gated branches spread widest, and a leaf BUFx8 there gave 57 ps of clock-pin slew at the
# typical corner against sign-off's 60 ps. The resized buffers are placed and routed with the hold buffers.
proc sharpen_clock_leaves { limit_ps } {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew <= $limit_ps } {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if { ![dict exists $drivers $name] || [dict get $drivers $name] < $slew } {
        dict set drivers $name $slew
      }
    }
  }
  set sizes {BUFx4 BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}
  set resized 0
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF[^_]*)_ASAP7_75t_(L|R|SL)$} $master -> size flavor] || [lsearch $sizes $size] < 0 } {
      puts "eco: clock driver $name ($master) left as it is, worst pin slew [format %.1f $slew] ps"
      continue
    }
    set larger [lindex $sizes [expr {min([lsearch $sizes $size] + 2, [llength $sizes] - 1)}]]_ASAP7_75t_$flavor
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts [format "eco: clock driver %s %s to %s, worst pin slew %.1f ps" $name $master $larger $slew]
    incr resized
  }
  puts "eco: $resized clock drivers sized up"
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
