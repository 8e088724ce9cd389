# Hold buffers by endpoint class

# Reads HOLD_DB and counts the hold buffers (named hold*) by the class of the endpoints that each chain feeds
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Follow a buffer's fanout through further buffers and inverters to the endpoints
proc endpoint_classes { inst } {
  set classes {}
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $output eq "" || $output eq "NULL" } {
    return {unconnected}
  }
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [string match hold* [$load getName]] || [regexp {^(BUF|INV|HB)} [$master getName]] } {
      lappend classes {*}[endpoint_classes $load]
    } elseif { [$master isBlock] } {
      lappend classes [expr {[string match *wd* $pin] ? "register-file write data" : "register-file address and control"}]
    } elseif { [string match SDF* [$master getName]] && $pin eq "SI" } {
      lappend classes "scan input"
    } elseif { [string match SDF* [$master getName]] || [string match DFF* [$master getName]] } {
      lappend classes "register data"
    } elseif { [string match ICG* [$master getName]] } {
      lappend classes "clock-gate enable"
    } else {
      lappend classes "other logic"
    }
  }
  if { [llength [$output getBTerms]] > 0 } {
    lappend classes "output port"
  }
  return [lsort -unique $classes]
}

# Count each buffer once, under its endpoints' class
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set classes [endpoint_classes $inst]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict incr counts $class
  dict incr counts "master [[$inst getMaster] getName]"
  incr total
}
puts "hold_buffers: $total hold buffers in [llength [$block getInsts]] cells"
foreach class [lsort [dict keys $counts]] {
  puts [format "hold_buffers: %-40s %6d" $class [dict get $counts $class]]
}
