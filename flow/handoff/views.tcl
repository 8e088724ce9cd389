# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Leave the source latency out, because the integrating level adds its own
set_clock_latency -source 0 [all_clocks]

# Write the timing model of this corner, alone in its session so that no other corner's delays leak in
set corner $::env(CORNERS)
file mkdir $::env(HANDOFF_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Write the abstract, netlist and parasitics once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
  write_verilog $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).v
}
