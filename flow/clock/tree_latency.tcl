# Planned clock latency before the tree

source [file join [file dirname [info script]] tree_groups.tcl]

# Return {clock kind group} -> latency in ps from the table of the last routed tree
proc read_tree_latency { path } {
  set table {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if { $line eq "" || [string match #* $line] || [string match clock\t* $line] } {
      continue
    }
    lassign [split $line \t] clock kind group pins latency
    if { ![string is double -strict $latency] } {
      error "tree_latency: unreadable line in $path: $line"
    }
    dict set table [list $clock $kind $group] $latency
  }
  close $stream
  return $table
}

proc sta_pins { iterms } {
  return [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}

# Return the table row for a group, or for a gate that the last routed tree did not have, the row of the gate
# whose registers it takes over
# A gate named in TREE_LATENCY_TAKEOVER (pairs of a pattern and the old gate) takes the old gate's rows. A gate
# under another gate sits where that gate's registers were, so its pin and its registers take their row.
proc tree_latency_row { table clock kind group } {
  if { [dict exists $table [list $clock $kind $group]] } {
    return [list $clock $kind $group]
  }
  if { $kind ni {gate registers} || $group eq "ungated" } {
    return ""
  }
  set plain [string map {\\ {}} $group]
  foreach {pattern old} [expr { [info exists ::env(TREE_LATENCY_TAKEOVER)] ? $::env(TREE_LATENCY_TAKEOVER) : "" }] {
    if { [string match $pattern $plain] } {
      set row [list $clock $kind [string map {[ \\[ ] \\]} $old]]
      if { [dict exists $table $row] } {
        puts "tree_latency: $kind $group takes the row of $old"
        return $row
      }
    }
  }
  set inst [[ord::get_db_block] findInst $group]
  if { $inst eq "NULL" } {
    return ""
  }
  lassign [clock_source [$inst findITerm CLK]] port above
  set row [list $clock registers $above]
  if { $above ne "ungated" && [dict exists $table $row] } {
    puts "tree_latency: $kind $group takes the row of the registers of $above"
    return $row
  }
  return ""
}

# Give every clock pin its group's latency, so that placement times the tree that the last run built
# A register file's write clock also comes earlier by the hold cells that repair after the tree adds ahead of its
# write inputs (the kit's 50 ps hold), because placement does not see them and they cost those paths setup.
proc set_tree_latency { path } {
  set table [read_tree_latency $path]
  set count 0
  foreach clock {core_clk fab_clk} {
    dict for {key iterms} [clock_tree_groups $clock] {
      lassign $key kind group
      set row [tree_latency_row $table $clock $kind $group]
      if { $row eq "" } {
        error "tree_latency: $path has no latency for $clock $kind $group"
      }
      set latency [dict get $table $row]
      if { [dict exists $table [list $clock hold $group]] } {
        set latency [expr {$latency - [dict get $table [list $clock hold $group]]}]
      }
      set_clock_latency -clock [get_clocks $clock] $latency [sta_pins $iterms]
      incr count [llength $iterms]
    }
  }
  puts "tree_latency: planned latency set on $count clock pins from $path"
}

# Take the planned latency off again before the tree is built
proc unset_tree_latency {} {
  set count 0
  foreach clock {core_clk fab_clk} {
    dict for {key iterms} [clock_tree_groups $clock] {
      unset_clock_latency -clock [get_clocks $clock] [sta_pins $iterms]
      incr count [llength $iterms]
    }
  }
  puts "tree_latency: planned latency taken off $count clock pins"
}
