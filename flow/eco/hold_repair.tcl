# Hold repair on the routed block

# Buffer the hold endpoints below the margin at every loaded corner, then legalize and reroute only the nets
# whose pins were added or moved. Detailed routing then sweeps the whole block again (28 minutes on nine cores
# for one pass in run 016), so this runs only where the swaps leave hold misses.
proc repair_routed_hold { margin_ps route_args } {
  set block [ord::get_db_block]
  report_slack_by_corner "before hold repair"

  # Note every cell's place and master
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair with the delay cells free, then legalize
  global_route -start_incremental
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
