# SLVT swap plan

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(SWAP_PLAN_DB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef

# Swap here and write the list for the routing process
source [file join [file dirname [info script]] vt_swap.tcl]
set swaps [swap_failing_paths 5.0 10.0]
set plan [open $::env(SWAP_PLAN) w]
dict for {name master} $swaps {
  puts $plan [list swap_cell $name $master]
}
close $plan
