# After detailed route

# Extraction runs in an openroad process of its own, because it reorders the routed wires, and a database
# written after it loses the router's patches and end-of-line extensions (run 009 failed DRC for that reason).
# Only the SPEF and the list of swaps come back here.
set eco_dir [file join [file dirname [info script]] .. eco]
set ::env(ECO_DB) $::env(RESULTS_DIR)/5_2_route_eco.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route.spef
set ::env(SWAP_PLAN) $::env(RESULTS_DIR)/5_2_route_swaps.tcl

# Extract the routed block
write_db $::env(ECO_DB)
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $eco_dir/extract_routed.tcl >@ stdout 2>@ stderr

# Read the parasitics at every corner
source $eco_dir/hold_repair.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Size up the slowest clock leaves, repair hold and reroute
repair_routed_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_CLOCK_SLEW_LIMIT) $::all_args

# Plan the SLVT swap on the rerouted block
file delete -force $::env(SWAP_PLAN)
write_db $::env(ECO_DB)
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $eco_dir/plan_vt_swap.tcl >@ stdout 2>@ stderr

# Swap the planned cells
# Every flavor of an ASAP7 cell has the same layout, so a swap leaves the routed wires valid.
set ::swapped_cells 0
proc swap_cell { name master } {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr ::swapped_cells
}
source $::env(SWAP_PLAN)
puts "eco: $::swapped_cells planned swaps applied"
file delete $::env(ECO_DB)
