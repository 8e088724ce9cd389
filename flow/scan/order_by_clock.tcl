# Scan chain order by clock arrival

# Return the first scan flop whose SI a net reaches, through buffers, as {flop buffers}
proc next_scan_flop { net { depth 0 } } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && [string match SDFH* [[$inst getMaster] getName]] \
           && [[$iterm getMTerm] getName] eq "SI" } {
      return [list $inst {}]
    }
  }
  if { $depth < 4 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lassign [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]] flop buffers
        if { $flop ne "" } {
          return [list $flop [concat [list $inst] $buffers]]
        }
      }
    }
  }
  return [list "" {}]
}

# Return the flops of a chain in order, and the buffers between them
proc trace_scan_chain { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set buffers {}
  while { 1 } {
    lassign [next_scan_flop $net] flop between
    if { $flop eq "" } {
      break
    }
    if { [llength $flops] > 0 } {
      lappend buffers {*}$between
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { [llength $flops] == 0 } {
    error "scan: chain $chain reaches no flop from scan_in\[$chain\]"
  }
  return [list $flops $buffers]
}

# Return 1 if a net reaches a port through buffers
proc reaches_port { net port { depth 0 } } {
  if { [$port getNet] eq $net } {
    return 1
  }
  if { $depth < 8 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        if { [reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]] } {
          return 1
        }
      }
    }
  }
  return 0
}

# Return the pin or port that the last flop of a chain drives towards scan_out
proc scan_out_load { chain last } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [[$last findITerm QN] getNet]
  if { [$port getNet] eq $net } {
    return $port
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      if { [reaches_port [[$inst findITerm Y] getNet] $port] } {
        return $iterm
      }
    }
  }
  error "scan: the last flop of chain $chain, [$last getName], does not reach scan_out\[$chain\]"
}

# Return the early clock arrival at a flop, in ps, which with the fast corner loaded is that corner's
proc flop_clock_arrival { flop } {
  set pin [sta::find_pin "[$flop getName]/CLK"]
  return [get_property $pin arrival_min_rise]
}

# Link every chain again so that each leaf buffer's flops follow each other, in their old order, and the leaves
# follow in falling order of clock arrival, in steps of step_ps, and in their old order within a step.
# A shift between flops of one leaf has hold to spare, and one from a later leaf to an earlier one too. The old
# order, by location within each clock gate, crossed between leaves at every other flop or so, and the on-chip
# variation on two branches of the tree made most of those crossings need a hold cell.
proc order_scan_chains { chains step_ps } {
  set block [ord::get_db_block]
  set removed 0
  set moved 0

  # Find the mean arrival over every flop of the chains
  set traced [dict create]
  set arrivals {}
  foreach chain $chains {
    dict set traced $chain [trace_scan_chain $chain]
    foreach flop [lindex [dict get $traced $chain] 0] {
      lappend arrivals [flop_clock_arrival $flop]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  foreach chain $chains {
    lassign [dict get $traced $chain] flops buffers
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set tail [scan_out_load $chain [lindex $flops end]]

    # Find each leaf's first position in the old order and its mean arrival
    set first {}
    set sum {}
    set count {}
    set index 0
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if { ![dict exists $first $leaf] } {
        dict set first $leaf $index
        dict set sum $leaf 0.0
        dict set count $leaf 0
      }
      dict set sum $leaf [expr {[dict get $sum $leaf] + [flop_clock_arrival $flop]}]
      dict incr count $leaf
      incr index
    }

    # Sort by the leaf's arrival step, latest first, then by the leaf's and the flop's old position
    set entries {}
    set index 0
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      set step [expr {int(floor([dict get $sum $leaf] / [dict get $count $leaf] / $step_ps))}]
      lappend entries [list $flop $step [dict get $first $leaf] $index]
      incr index
    }
    set entries [lsort -integer -index 3 $entries]
    set entries [lsort -integer -index 2 $entries]
    set ordered [lmap entry [lsort -integer -decreasing -index 1 $entries] { lindex $entry 0 }]

    # Start and end the chain at the flops nearest the mean arrival
    # The flops at scan_in and scan_out are port registers, which sign-off holds to their clock's mean, and the
    # order above would put a flop of the latest leaf at scan_in and one of the earliest at scan_out. Each of the
    # two moves costs one shift from an earlier to a later leaf.
    foreach end {head tail} {
      set best -1
      set best_distance 0.0
      set index 0
      foreach flop $ordered {
        set distance [expr {abs([flop_clock_arrival $flop] - $mean)}]
        set allowed [expr {$end eq "head" || ($index > 0 && ![string match *meta_q* [$flop getName]])}]
        if { $allowed && ($best < 0 || $distance < $best_distance) } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set chosen [lindex $ordered $best]
      set ordered [lreplace $ordered $best $best]
      if { $end eq "head" } {
        set ordered [concat [list $chosen] $ordered]
      } else {
        lappend ordered $chosen
      }
    }

    # End no chain on a synchronizer's first stage
    if { [string match *meta_q* [[lindex $ordered end] getName]] } {
      set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
    }

    # Link scan_in, the flops and scan_out
    set previous $head
    foreach flop $ordered {
      set si [$flop findITerm SI]
      if { [$si getNet] ne $previous } {
        $si disconnect
        $si connect $previous
        incr moved
      }
      set previous [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous

    # Remove the buffers between flops that now drive nothing
    foreach buffer [lreverse $buffers] {
      set output [[$buffer findITerm Y] getNet]
      if { [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1 } {
        set output_name [$output getName]
        delete_instance [sta::find_instance [$buffer getName]]
        delete_net [sta::find_net $output_name]
        incr removed
      }
    }
    puts "scan: chain $chain reordered, [llength $ordered] flops"
  }

  puts "scan: $moved scan inputs relinked, $removed buffers between flops removed"
}
