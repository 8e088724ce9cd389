# Threshold-voltage swap on failing paths

proc worst_slack_ps { min_max } {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# Swap the combinational cells of each path below the setup margin to their SLVT twins, round by round, and
# return the new master of each swapped cell.
# A cell whose pins keep less than the hold margin stays as it is, because a faster cell shortens the hold
# paths through it too.
proc swap_failing_paths { setup_margin_ps hold_margin_ps } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps [dict create]
  puts "eco: setup [format %.1f [worst_slack_ps max]] ps, hold [format %.1f [worst_slack_ps min]] ps before the swap"

  for {set round 1} {$round <= 10} {incr round} {
    # Collect the data pins first, because a timing query after a swap invalidates the paths found
    # A path lists its pins from the endpoint back to the clock source, so the walk stops at the first pin on
    # a clock net, and the tree keeps its cells.
    set pin_names {}
    foreach path [find_timing_paths -path_delay max -slack_max [expr {$setup_margin_ps * 1e-12}] \
                    -group_path_count 2000 -endpoint_path_count 1] {
      foreach pin [[$path path] pins] {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
          break
        }
        lappend pin_names [get_full_name $pin]
      }
    }

    # Find the cells that have a faster twin and hold slack to spare
    set cells [dict create]
    foreach pin_name [lsort -unique $pin_names] {
      set pin [get_pins -quiet $pin_name]
      if { $pin == "" } {
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      set hold_slack [get_property $pin slack_min]
      if { ![dict exists $cells $inst_name] || $hold_slack < [dict get $cells $inst_name] } {
        dict set cells $inst_name $hold_slack
      }
    }
    set swapped 0
    dict for {inst_name hold_slack} $cells {
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" || $hold_slack < $hold_margin_ps * 1e-12 } {
        continue
      }
      set name [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] } {
        continue
      }
      if { ![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name] } {
        continue
      }
      set twin [$db findMaster $twin_name]
      if { $twin == "NULL" } {
        continue
      }
      $inst swapMaster $twin
      dict set swaps [$inst getName] $twin_name
      incr swapped
    }
    puts "eco: round $round swapped $swapped cells, setup [format %.1f [worst_slack_ps max]] ps"
    if { $swapped == 0 } {
      break
    }
  }
  puts "eco: [dict size $swaps] cells swapped to SLVT"
  puts "eco: setup [format %.1f [worst_slack_ps max]] ps, hold [format %.1f [worst_slack_ps min]] ps after the swap"
  return $swaps
}
