# Clock leaves on global-route parasitics

# The tree stage sizes its leaves on placement estimates, which time clock wires on M5. Global route puts short
# leaves on M2 and M3 and detours some of them, so run 030's leaf of the port 3 output map read under 49 ps at SS
# after the tree, 75.0 ps on global-route parasitics and 77.0 ps routed, at a flop 45 um from the other eleven.
# Sign-off allows 60 ps at the clock pins of registers and macros at typical.
source [file join [file dirname [info script]] .. clock tree_edit.tcl]

# Return the clock nets with a sink pin over a slew at the slow corner, with the slow sinks and the driver's slew
proc slow_clock_sinks { limit_ps } {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [tree_net_driver $net]
    if { [$net getSigType] ne "CLOCK" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set sinks {}
    foreach iterm [tree_net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if { ![$master isBlock] && ![regexp {^(DFF|SDF|ICG)} [$master getName]] } {
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if { $slew > $limit_ps } {
        lappend sinks [list $iterm $slew]
      }
    }
    if { [llength $sinks] > 0 } {
      set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      lappend slow [list $driver $sinks [get_property $driver_pin slew_max]]
    }
  }
  return $slow
}

# Upsize each driver whose own output is slow, a step a pass
global_route -start_incremental
for { set pass 1 } { $pass <= 3 } { incr pass } {
  estimate_parasitics -global_routing
  set upsized 0
  foreach entry [slow_clock_sinks $::env(CLOCK_ROUTE_SLEW)] {
    lassign $entry driver sinks driver_slew
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    regexp {^(BUF[^_]*)_(ASAP7_75t_.*)$} $master match size flavor
    set next [expr {[lsearch $::env(CLOCK_LEAF_SIZES) $size] + 1}]
    if { $driver_slew > $::env(CLOCK_ROUTE_SLEW) * 0.8 && $next > 0 && $next < [llength $::env(CLOCK_LEAF_SIZES)] } {
      set bigger [lindex $::env(CLOCK_LEAF_SIZES) $next]_$flavor
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      puts [format "grt: clock buffer %s %s to %s, output %.1f ps" [$inst getName] $master $bigger $driver_slew]
      incr upsized
    }
  }
  if { $upsized == 0 } {
    break
  }
}

# Give the slow sinks that remain a copy of their driver at their centre
# A copy hangs on the driver's input net, so the sink keeps the same number of buffers from the root. The timer
# does not see a buffer made in the database alone, so the route stage's ECO plan, which loads the block afresh,
# reads the result.
estimate_parasitics -global_routing
set copies 0
foreach entry [slow_clock_sinks $::env(CLOCK_ROUTE_SLEW)] {
  lassign $entry driver sinks driver_slew
  set inst [$driver getInst]
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_grt_copy_$copies]
  set branch [odb::dbNet_create $block clkbuf_grt_copy_${copies}_net]
  $branch setSigType CLOCK
  [$copy findITerm A] connect [[tree_clock_input $inst] getNet]
  [$copy findITerm Y] connect $branch
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $branch
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $copy setPlacementStatus PLACED
  puts [format "grt: clock buffer %s, output %.1f ps, %d sinks up to %.1f ps moved to a copy" [$inst getName] \
    $driver_slew [llength $sinks] [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]]]
  incr copies
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
