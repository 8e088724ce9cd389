# Clock tree edits after the builder

# Return the output iterm that drives a net, or an empty string
proc tree_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Return the input iterms on a net
proc tree_net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the clock input of a tree instance: A of a buffer, CLK of a gate
proc tree_clock_input { inst } {
  foreach name { A CLK } {
    set iterm [$inst findITerm $name]
    if { $iterm ne "" && $iterm ne "NULL" } {
      return $iterm
    }
  }
  return ""
}

# Return the tree instances above a clock pin, nearest first
proc tree_path { iterm } {
  set path {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return $path
    }
    set driver [tree_net_driver $net]
    if { $driver eq "" } {
      return $path
    }
    set inst [$driver getInst]
    lappend path $inst
    set iterm [tree_clock_input $inst]
    if { $iterm eq "" } {
      return $path
    }
  }
}

# Hang an input iterm on the input net of the buffer that drives it, and remove the buffer once it drives nothing
proc tree_skip_driver { iterm } {
  set driver [tree_net_driver [$iterm getNet]]
  set buffer [$driver getInst]
  set output_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$buffer findITerm A] getNet]
  if { [llength [tree_net_loads $output_net]] == 0 } {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}

# Put a new buffer ahead of one input iterm, at that iterm's instance
proc tree_insert_buffer { iterm master name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hang some loads of a clock net on a new buffer from that net, placed at their centre
proc tree_hang_loads { iterms master name } {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give the half of a leaf's loads farther from its driver a copy of the driver, each buffer at its half's centre
proc tree_split_leaf { driver name } {
  set block [ord::get_db_block]
  set inst [$driver getInst]
  set net [$driver getNet]
  set loads {}
  foreach iterm [tree_net_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if { [llength $loads] < 2 } {
    return 0
  }

  # Cut along the wider side of the loads' box
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set first_distance [expr {abs([lindex $first 0 $axis] - $driver_position)}]
  set second_distance [expr {abs([lindex $second end $axis] - $driver_position)}]
  if { $first_distance > $second_distance } {
    lassign [list $second $first] first second
  }

  # Drive the farther half from a copy on the same input net
  set master [$inst getMaster]
  set copy [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$copy findITerm A] connect [[tree_clock_input $inst] getNet]
  [$copy findITerm Y] connect $branch
  foreach load $second {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $branch
  }
  foreach { buffer part } [list $inst $first $copy $second] {
    set x [expr {int([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / [llength $part]) - [$master getWidth] / 2}]
    set y [expr {int([tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / [llength $part]) - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return 1
}
