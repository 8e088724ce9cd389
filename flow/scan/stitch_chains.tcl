# Scan chain stitching

set block [ord::get_db_block]

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach port [$net getBTerms] {
      if { [$port getIoType] == "INPUT" } {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver == "" } {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort a chain's flops into a U: north up the west half, south down the east half
proc order_chain { flops } {
  set by_x [lsort -real -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Group the scan flops by clock
set flops_by_clock {}
set clock_of_net {}
foreach flop [$block getInsts] {
  if { ![string match SDFH* [[$flop getMaster] getName]] } {
    continue
  }
  set clock_net [[$flop findITerm CLK] getNet]
  set net_id [$clock_net getId]
  if { ![dict exists $clock_of_net $net_id] } {
    dict set clock_of_net $net_id [clock_port $clock_net]
  }
  set clock [dict get $clock_of_net $net_id]
  if { $clock == "" } {
    error "scan: no clock port found for [$flop getName]"
  }
  lassign [$flop getLocation] x y
  dict lappend flops_by_clock $clock [list $flop $x $y $net_id]
}

set chains [dict create]
foreach { clock first last } $::env(SCAN_CHAINS) {
  dict set chains $clock [list $first $last]
}
dict for {clock flops} $flops_by_clock {
  if { ![dict exists $chains $clock] } {
    error "scan: [llength $flops] scan flops on $clock, which has no chains"
  }
}

set stitched 0
dict for {clock range} $chains {
  lassign $range first last
  if { ![dict exists $flops_by_clock $clock] } {
    error "scan: chains $first to $last are given to $clock, which clocks no scan flop"
  }
  set count [expr { $last - $first + 1 }]

  # Cut the clock's flops into vertical strips, one a chain
  set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  for { set k 0 } { $k < $count } { incr k } {
    set chain [expr { $first + $k }]
    set from [expr { $k * $total / $count }]
    set to [expr { ($k + 1) * $total / $count - 1 }]

    # Keep each clock gate's flops together, so that a chain hops between branches of the tree only a few times
    set by_gate {}
    foreach entry [lrange $flops $from $to] {
      set gate [expr { $::env(SCAN_KEEP_GATES) ? [lindex $entry 3] : 0 }]
      dict lappend by_gate $gate $entry
    }
    set members {}
    foreach gate [lsort -integer [dict keys $by_gate]] {
      lappend members {*}[lmap entry [order_chain [dict get $by_gate $gate]] { lindex $entry 0 }]
    }

    # End no chain on a synchronizer's first stage
    set tail [expr { [llength $members] - 1 }]
    while { $tail > 0 && [string match *meta_q* [[lindex $members $tail] getName]] } {
      incr tail -1
    }
    if { $tail < [llength $members] - 1 } {
      set members [concat [lrange $members 0 [expr { $tail - 1 }]] \
        [lrange $members [expr { $tail + 1 }] end] [list [lindex $members $tail]]]
    }

    # Link scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      error "scan: no port for chain $chain"
    }
    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $previous
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
        $output connect $previous
      }
    }

    # Drive scan_out from the last flop and drop its old driver if it is left idle
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
      set loads 0
      foreach pin [$old getITerms] {
        if { [$pin isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach pin [$old getITerms] {
          odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain on $clock, [llength $members] flops"
    incr stitched [llength $members]
  }
}
puts "scan: $stitched flops stitched"
