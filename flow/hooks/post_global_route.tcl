# After global route

# Recover area where setup has slack to spare
source [file join [file dirname [info script]] downsize.tcl]

# Keep the endpoint slacks for the stage-margin table
source [file join [file dirname [info script]] .. reports endpoint_slacks.tcl]
write_endpoint_slacks 5_1_grt
