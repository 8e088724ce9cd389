# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_STAGE).odb $::env(TREE_STAGE).sdc
if { [file exists $::env(RESULTS_DIR)/$::env(TREE_STAGE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(TREE_STAGE).spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# Hold scan shift off as the functional mode does, because the flow's copy of the SDC leaves it free
set_case_analysis 0 [get_ports scan_en]
set limit_skew 30.0
set limit_slew 60.0
set failed 0

# Insertion delay of every register clock pin, by clock and corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [dict keys $latencies] {
  foreach corner $::env(CORNERS) {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if { [dict exists $corners $corner] } {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock_tree: insertion %-8s %-8s %5d registers, min %6.1f mean %6.1f max %6.1f ps" \
      $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end]]
  }
}

# Find the registers on port paths, clocks aside
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact $clock_ports $port] < 0 } {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if { [get_property $pin is_port] } {
    continue
  }
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# Hold each port register within the window of its clock's mean at every corner
foreach clock [dict keys $latencies] {
  foreach corner $::env(CORNERS) {
    set all {}
    set ports {}
    dict for {pin corners} [dict get $latencies $clock] {
      if { ![dict exists $corners $corner] } {
        continue
      }
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend all $time
      if { [dict exists $port_registers [get_full_name [$pin instance]]] } {
        lappend ports [list $time [get_full_name $pin]]
      }
    }
    if { [llength $ports] == 0 } {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $ports { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0]
    set verdict [expr {[lindex $worst 0] <= $limit_skew ? "ok" : "OVER"}]
    if { $verdict ne "ok" } {
      set failed 1
    }
    puts [format "clock_tree: port skew %-8s %-8s %5d port registers, worst %6.1f ps from the mean (%s) %s" \
      $clock $corner [llength $ports] [lindex $worst 0] [lindex $worst 1] $verdict]
  }
}

# Read the slew at every pin of the clock network, worst over the loaded corners
set worst_slew 0.0
set worst_pin ""
set counted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    incr counted
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set verdict [expr {$worst_slew <= $limit_slew ? "ok" : "OVER"}]
puts [format "clock_tree: clock-pin slew %s, %d pins, worst %.1f ps at %s (%s)" $::env(CORNERS) $counted $worst_slew \
  $worst_pin $verdict]
