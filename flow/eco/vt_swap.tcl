# Threshold-voltage swap on failing paths

proc worst_setup_ps {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# Swap every combinational cell on each path below the margin to its SLVT twin, until no path is left or a
# round swaps nothing
proc swap_failing_paths { margin_ps } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  puts "eco: setup [format %.1f [worst_setup_ps]] ps before the swap"
  for {set round 1} {$round <= 10} {incr round} {
    set swapped 0
    set paths [find_timing_paths -path_delay max -slack_max [expr {$margin_ps * 1e-12}] \
                 -group_path_count 2000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      break
    }
    foreach path $paths {
      foreach pin [[$path path] pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if { $inst == "NULL" } {
          continue
        }
        set master [$inst getMaster]
        set name [$master getName]
        if { ![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name] } {
          continue
        }
        if { [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] } {
          continue
        }
        set twin [$db findMaster $twin_name]
        if { $twin == "NULL" } {
          continue
        }
        $inst swapMaster $twin
        incr swapped
      }
    }
    incr total $swapped
    puts "eco: round $round swapped $swapped cells, setup [format %.1f [worst_setup_ps]] ps"
    if { $swapped == 0 } {
      break
    }
  }
  puts "eco: $total cells swapped to SLVT"
}
