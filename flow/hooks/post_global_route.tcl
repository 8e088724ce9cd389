# After global route

# Recover area where setup has slack to spare
source [file join [file dirname [info script]] downsize.tcl]

# Mend the clock sinks that the routed wires make slow
source [file join [file dirname [info script]] clock_resize.tcl]

# Keep the endpoint slacks for the stage-margin table
source [file join [file dirname [info script]] .. reports endpoint_slacks.tcl]
write_endpoint_slacks 5_1_grt
