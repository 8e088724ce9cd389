# After global placement

# Stitch the chains by location
source [file join [file dirname [info script]] .. scan stitch_chains.tcl]

# Tie the supply pins of the port buffers
global_connect
