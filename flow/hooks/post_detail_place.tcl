# After detailed placement

# Tie the supply pins of the repair buffers
global_connect

# Keep the endpoint slacks for the stage-margin table
source [file join [file dirname [info script]] .. reports endpoint_slacks.tcl]
estimate_parasitics -placement
write_endpoint_slacks 3_place
