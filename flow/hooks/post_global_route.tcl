# After global route

# Repair slew on global-route parasitics, further below the limit than before placement
# Run 030's routed wires took 16 data nets from 210 to 251 ps on these parasitics to over 300 ps, most of them
# single-strength flops that drive four loads across the path-assignment maps.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Recover area where setup has slack to spare
source [file join [file dirname [info script]] downsize.tcl]

# Mend the clock sinks that the routed wires make slow
source [file join [file dirname [info script]] clock_resize.tcl]

# Keep the endpoint slacks for the stage-margin table
source [file join [file dirname [info script]] .. reports endpoint_slacks.tcl]
write_endpoint_slacks 5_1_grt
