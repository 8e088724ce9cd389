# Edits on the routed block

# Note every cell's place and master, before an edit
proc note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Legalize, then unroute and route again the nets of every new, moved or resized cell
# Detailed routing then sweeps the whole block again (28 minutes on nine cores for one pass in run 016).
proc route_changed_cells { before route_args } {
  set block [ord::get_db_block]
  detailed_placement
  check_placement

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

  global_route -end_incremental
  detailed_route {*}$route_args
  global_connect
}
