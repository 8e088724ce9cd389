# Functional ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start_sdc [file rootname $::env(ECO_START)].sdc
read_db $::env(ECO_START)
read_sdc $start_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
puts "eco: [file tail $::env(ECO_START)] holds $start_cells cells; cones of [llength $cone_outputs] outputs,\
  [llength $cone_cells] cells"

# A master holds state when it has a clock pin or is a macro
proc is_stateful { master } {
  if { [$master isBlock] } {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Note every cell's placement status, to lock all but the new cells around legalization
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Nets that lose or gain a pin, to route again
set touched [dict create]
proc note_touched { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] 1
  }
}

# Map each boundary net of the cones onto the routed block
# Registers keep their names through the flow, and the scan swap keeps their output pins.
set mapped [dict create]
foreach entry $cone_boundary {
  lassign $entry cone_net kind name pin
  switch $kind {
    register {
      # The database escapes the brackets of bit-blasted register names
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
      if { $inst eq "NULL" } {
        error "eco: register $name of the new netlist is not in the routed block"
      }
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" } {
        error "eco: register $name has no pin $pin in the routed block"
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block eco_[dict size $mapped]_net]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if { $bterm eq "NULL" } {
        error "eco: port $name is not in the routed block"
      }
      set net [$bterm getNet]
    }
    default {
      error "eco: a cone ends on a constant ($cone_net), which this script does not place"
    }
  }
  dict set mapped $cone_net $net
  note_touched $net
}

# Create the cone cells and their inner nets
set added {}
set index 0
foreach entry $cone_cells {
  lassign $entry cone_name master_name pins
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_${index}_cell]
  incr index
  lappend added $inst
  foreach { pin direction cone_net } $pins {
    if { ![dict exists $mapped $cone_net] } {
      set net [odb::dbNet_create $block eco_[dict size $mapped]_net]
      dict set mapped $cone_net $net
      note_touched $net
    }
    [$inst findITerm $pin] connect [dict get $mapped $cone_net]
  }
}

# Move each output buffer onto its new cone, and keep the old driver net for the sweep
set old_nets {}
foreach output $cone_outputs {
  set port_net [[$block findBTerm $output] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] } {
    error "eco: port $output is not driven by an output buffer"
  }
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect [dict get $mapped $output]
  lappend old_nets [$old_net getName]
  note_touched $old_net
}
puts "eco: [llength $added] cells added and [llength $cone_outputs] output buffers moved"

# Sweep the gates that drive nothing now
set removed {}
set pending [lsort -unique $old_nets]
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  if { $driver eq "" } {
    odb::dbNet_destroy $net
    continue
  }
  if { [is_stateful [$driver getMaster]] } {
    continue
  }
  set inputs {}
  set busy 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if { $other eq "NULL" || [$other isSpecial] } {
      continue
    }
    if { [$iterm isOutputSignal] && $other ne $net && [llength [$other getITerms]] > 1 } {
      set busy 1
    }
    if { [$iterm isInputSignal] } {
      lappend inputs [$other getName]
    }
  }
  if { $busy } {
    continue
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach other [lsort -unique $inputs] {
    note_touched [$block findNet $other]
    if { [lsearch -exact $pending $other] < 0 } {
      lappend pending $other
    }
  }
}
puts "eco: [llength $removed] dead cells removed: [lsort $removed]"

# Place each new cell at the centre of the cells that it connects to
foreach round { 1 2 } {
  foreach inst $added {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour ne $inst && [$neighbour isPlaced] } {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize the new cells alone, with the flow's padding
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement

# Route the changed nets again
dict for {name unused} $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Route, and unroute the net of every pin that the router finds no access point for, then route again
# On a routed block the router can stop with DRT-1231 at pins of nets that the ECO never touched. Run 023 stopped
# so at u_path_assign.enable_output_q[345]/SE, 8 minutes in.
set attempt 0
while { [catch { detailed_route {*}$route_args } message] } {
  incr attempt
  if { ![string match *DRT-1231* $message] || $attempt > 3 } {
    error $message
  }
  set log [open $::env(ECO_LOG)]
  set found [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  set unrouted 0
  foreach { line pin_name } $found {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if { $inst eq "NULL" } {
      error "eco: the router names pin $pin_name, which is not in the block"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  if { $unrouted == 0 } {
    error "eco: DRT-1231 and no routed net left to unroute"
  }
  puts "eco: route attempt $attempt stopped on pins without access, $unrouted nets unrouted, routing again"
}

# Stop on any violation that the router left
if { ![file exists $drc_report] } {
  error "eco: the router wrote no report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if { $violations > 0 } {
  error "eco: $violations routing violations left, listed in $drc_report"
}
puts "eco: detailed route left no violation"

# Run the routed-block ECO of the flow on the rerouted block
# The reroute can move neighbouring wires, so the threshold swaps, net splits and hold cells of release 1.0's
# route stage are planned again, with the same limits.
set ::all_args $route_args
file copy -force [file dirname $::env(ECO_START)]/5_1_grt.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source [file join [file dirname [info script]] .. flow hooks post_detail_route.tcl]

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  error "eco: the block has unrouted nets after the ECO"
}

# Time the changed outputs
estimate_parasitics -placement
report_checks -path_delay max -to [get_ports $cone_outputs] -format end -group_path_count 5
report_checks -path_delay min -to [get_ports $cone_outputs] -format end -group_path_count 5

puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells more than the start, with fill"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $start_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $start_sdc $::env(RESULTS_DIR)/6_final.sdc
