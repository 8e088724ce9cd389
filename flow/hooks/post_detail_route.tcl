# After detailed route

# Plan the SLVT swap in an openroad process of its own
# Extraction reorders the routed wires, and a database written after it loses the router's patches and
# end-of-line extensions (run 009 failed DRC for that reason). Only the list of swaps comes back here.
set ::env(SWAP_PLAN_DB) $::env(RESULTS_DIR)/5_2_route_unswapped.odb
set ::env(SWAP_PLAN) $::env(RESULTS_DIR)/5_2_route_swaps.tcl
file delete -force $::env(SWAP_PLAN)
write_db $::env(SWAP_PLAN_DB)
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] .. eco plan_vt_swap.tcl] >@ stdout 2>@ stderr

# Swap the planned cells
# Every flavor of an ASAP7 cell has the same layout, so a swap leaves the routed wires valid.
set ::swapped_cells 0
proc swap_cell { name master } {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr ::swapped_cells
}
source $::env(SWAP_PLAN)
puts "eco: $::swapped_cells planned swaps applied"
file delete $::env(SWAP_PLAN_DB)
