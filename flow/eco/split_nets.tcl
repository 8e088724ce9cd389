# Slow data nets on the routed block

# Move the farther half of each listed net's loads onto a new buffer at their centre, then reroute
# A threshold swap of the driver gains little where the routed wire sets the slew. Run 020's swap of place10588
# left 325.6 ps at sign-off against the limit of 320 ps, on a net of 29 loads spread over 72 um.
proc split_slow_nets { net_names buffer_cell route_args } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set before [note_cells]
  global_route -start_incremental

  set index 0
  foreach name $net_names {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y

    # Sort the loads by their distance from the driver
    set by_distance {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    set by_distance [lsort -real -index 0 $by_distance]
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]

    # Drive the far loads from a buffer at their centre
    set buffer [odb::dbInst_create $block $master eco_split_$index]
    set branch [odb::dbNet_create $block eco_split_net_$index]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign $entry distance x y iterm
      $iterm disconnect
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts "eco: net $name split, [llength $far] of [llength $loads] loads moved to eco_split_$index"
    incr index
  }

  route_changed_cells $before $route_args
}
