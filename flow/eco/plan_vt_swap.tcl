# SLVT swap plan

source [file join [file dirname [info script]] extract_routed.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

# Swap here and write the list for the routing process
source [file join [file dirname [info script]] vt_swap.tcl]
set swaps [swap_failing_paths 5.0 10.0]
set plan [open $::env(SWAP_PLAN) w]
dict for {name master} $swaps {
  puts $plan [list swap_cell $name $master]
}
close $plan
report_slack_by_corner "after the swap"
