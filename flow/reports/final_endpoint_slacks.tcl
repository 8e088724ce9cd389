# Sign-off endpoint slacks

source [file join [file dirname [info script]] endpoint_slacks.tcl]

foreach name {ODB_FILE SPEF_FILE SLOW_LIB_FILES SDC_FILE REPORTS_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "final endpoint slacks: $name is not set"
  }
}
foreach path [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) {*}$::env(SLOW_LIB_FILES)] {
  if { ![file readable $path] } {
    error "final endpoint slacks: $path is missing"
  }
}

# Read the slow corner and the routed block
if { [info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl] } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Annotate the extracted parasitics
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# Constrain against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    error "final endpoint slacks: [get_property $clock full_name] is still ideal"
  }
}

report_wns
report_tns
write_endpoint_slacks 6_final
