# After detailed route

# Extraction and the swap plan run in an openroad process of their own, because extraction reorders the routed
# wires, and a database written after it loses the router's patches and end-of-line extensions (run 009 failed
# DRC for that reason). Only the SPEF, the list of swaps and the hold verdict come back here.
set eco_dir [file join [file dirname [info script]] .. eco]
set ::env(ECO_DB) $::env(RESULTS_DIR)/5_2_route_eco.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route.spef
set ::env(SWAP_PLAN) $::env(RESULTS_DIR)/5_2_route_swaps.tcl
set ::env(ECO_STATUS) $::env(RESULTS_DIR)/5_2_route_eco.status
set ::env(SLOW_NETS) $::env(RESULTS_DIR)/5_2_route_slow_nets.txt

# Swap one cell to the master that the plan gives
set ::swapped_cells 0
proc swap_cell { name master } {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr ::swapped_cells
}

# Plan and apply the swaps
proc plan_and_swap { eco_dir } {
  file delete -force $::env(SWAP_PLAN) $::env(ECO_STATUS) $::env(SLOW_NETS)
  write_db $::env(ECO_DB)
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $eco_dir/plan_swaps.tcl >@ stdout 2>@ stderr
  source $::env(SWAP_PLAN)
  puts "eco: $::swapped_cells planned swaps applied"
  set status [open $::env(ECO_STATUS)]
  set verdict [string trim [read $status]]
  close $status
  return $verdict
}
set verdict [plan_and_swap $eco_dir]

source $eco_dir/vt_swap.tcl
source $eco_dir/routed_edit.tcl

# Split the data nets that the swaps left above the slew limit, reroute, and plan the swaps again
set slow [open $::env(SLOW_NETS)]
set slow_nets [split [string trim [read $slow]] \n]
close $slow
if { [llength $slow_nets] > 0 } {
  source $eco_dir/split_nets.tcl
  split_slow_nets $slow_nets $::env(ECO_SPLIT_BUFFER) $::all_args
  set verdict [plan_and_swap $eco_dir]
}

# Buffer the hold misses that the swaps left, reroute, and plan the swaps again
if { $verdict eq "hold_failing" } {
  source $eco_dir/hold_repair.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  repair_routed_hold $::env(ECO_HOLD_MARGIN) $::all_args
  set verdict [plan_and_swap $eco_dir]
}
puts "eco: $verdict after the routed-block ECO"
file delete $::env(ECO_DB)
