# Swap plan for the routed block

source [file join [file dirname [info script]] extract_routed.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
report_slack_by_corner "before the swaps"

# Sharpen the slowest clock pins, slow the hold paths, sharpen the slowest data nets, then speed up the setup paths
# A hold path is slowed only through cells with 20 ps of setup to spare, and a data net or a setup path is sped up
# only through cells with 10 ps of hold to spare.
set swaps [sharpen_clock_leaves $::env(ECO_CLOCK_SLEW_LIMIT)]
set swaps [dict merge $swaps [swap_paths min $::env(ECO_HOLD_MARGIN) 20.0 1 hold]]
set swaps [dict merge $swaps [sharpen_slow_nets $::env(ECO_DATA_SLEW_LIMIT) 10.0]]
set swaps [dict merge $swaps [swap_paths max 5.0 10.0 -1 setup]]
report_slack_by_corner "after the swaps"

# Write the swaps, the nets still too slow and the hold verdict for the routing process
set slow [open $::env(SLOW_NETS) w]
puts $slow [join [slow_data_nets $::env(ECO_DATA_SLEW_LIMIT)] \n]
close $slow
set plan [open $::env(SWAP_PLAN) w]
dict for {name master} $swaps {
  puts $plan [list swap_cell $name $master]
}
close $plan
set hold [worst_slack_ps min]
set status [open $::env(ECO_STATUS) w]
puts $status [expr {$hold < 0.0 ? "hold_failing" : "hold_met"}]
close $status
puts "eco: [dict size $swaps] swaps planned, worst hold [format %.1f $hold] ps"
