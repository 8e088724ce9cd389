# Extraction for the RC correlation

foreach name {ODB_FILE RCX_RULES SPEF_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "rc extraction: $name is not set"
  }
}
foreach path [list $::env(ODB_FILE) $::env(RCX_RULES)] {
  if { ![file readable $path] } {
    error "rc extraction: $path is missing"
  }
}

read_db $::env(ODB_FILE)

# Extract with the kit's single rules corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
puts "rc extraction: wrote $::env(SPEF_OUT)"
