# Functional ECO on the global-routed block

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

global_route -start_incremental

# Map each boundary net of the cones onto the block
# Registers keep their names through the flow, and the scan swap keeps their output pins.
set mapped [dict create]
foreach entry $cone_boundary {
  lassign $entry cone_net kind name pin
  switch $kind {
    register {
      # The database escapes the brackets of bit-blasted register names
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
      if { $inst eq "NULL" } {
        error "eco: register $name of the new netlist is not in the block"
      }
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" } {
        error "eco: register $name has no pin $pin in the block"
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
        error "eco: port $name is not in the block"
      }
      set net [$bterm getNet]
    }
    default {
      error "eco: a cone ends on a constant ($cone_net), which this script does not place"
    }
  }
  dict set mapped $cone_net $net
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
    }
    [$inst findITerm $pin] connect [dict get $mapped $cone_net]
  }
}

# Move each output buffer onto its new cone, and keep the old driver net and site for the sweep
set old_nets {}
set old_sites [dict create]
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
  foreach iterm [$old_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set old_driver [$iterm getInst]
      dict set old_sites $output [list [$old_driver getName] {*}[$old_driver getLocation] [$old_driver getOrient]]
    }
  }
  $input disconnect
  $input connect [dict get $mapped $output]
  lappend old_nets [$old_net getName]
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
    if { [lsearch -exact $pending $other] < 0 } {
      lappend pending $other
    }
  }
}
puts "eco: [llength $removed] dead cells removed: [lsort $removed]"

# Put each new output driver on the site of the gate that it replaces
# The cells around that site were placed with a gate there, so the neighbourhood changes least.
set reused 0
dict for {output site} $old_sites {
  lassign $site old_name x y orient
  if { [lsearch -exact $removed $old_name] < 0 } {
    continue
  }
  foreach iterm [[dict get $mapped $output] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [lsearch -exact $added $inst] >= 0 && ![$inst isPlaced] } {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr reused
    }
  }
}
puts "eco: $reused new drivers put on the sites of removed gates"

# Place each other new cell at the centre of the cells that it connects to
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

# Route the changed nets again, globally
global_route -end_incremental

# Time the changed outputs
estimate_parasitics -global_routing
report_checks -path_delay max -to [get_ports $cone_outputs] -format end -group_path_count 5
report_checks -path_delay min -to [get_ports $cone_outputs] -format end -group_path_count 5

puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells more than the start"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $start_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
