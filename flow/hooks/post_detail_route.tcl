# After detailed route

# Extract the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef

# Swap the logic on failing setup paths to SLVT
# Every flavor of an ASAP7 cell has the same layout, so a swap leaves the routed wires valid and needs no
# legalization. repair_timing's own swap move is not used, because it calls the global router, which holds
# no routes after detailed routing and stops with a segmentation fault.
source [file join [file dirname [info script]] .. eco vt_swap.tcl]
swap_failing_paths 5.0 10.0
