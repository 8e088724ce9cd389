# Routed-block extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_DB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract and read the parasitics back at every loaded corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Read the SDC again, so that the port budgets count from the routed tree's mean arrival, as in sign-off
# The SDC that the flow wrote names the reference pin that the tree stage chose before its own edits. Run 028's
# ECO read hold at the input ports as met (+0.2 ps at FF), and sign-off read -11.5 ps there.
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock_name pin_name
  puts "eco: port budgets of $clock_name count from $pin_name"
}
