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
