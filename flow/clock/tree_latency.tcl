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

# Give every clock pin its group's latency, so that placement times the tree that the last run built
# A register file's write clock also comes earlier by the hold cells that repair after the tree adds ahead of its
# write inputs (the kit's 50 ps hold), because placement does not see them and they cost those paths setup.
proc set_tree_latency { path } {
  set table [read_tree_latency $path]
  set count 0
  foreach clock {core_clk fab_clk} {
    dict for {key iterms} [clock_tree_groups $clock] {
      lassign $key kind group
      if { ![dict exists $table [list $clock $kind $group]] } {
        error "tree_latency: $path has no latency for $clock $kind $group"
      }
      set latency [dict get $table [list $clock $kind $group]]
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
