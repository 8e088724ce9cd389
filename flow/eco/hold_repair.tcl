# Hold repair on the routed block

# Buffer the hold endpoints below the margin at every loaded corner, then reroute the nets that changed
# This runs only where the swaps leave hold misses, because it costs a detailed-routing sweep.
proc repair_routed_hold { margin_ps route_args } {
  report_slack_by_corner "before hold repair"
  set before [note_cells]
  global_route -start_incremental
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $margin_ps
  route_changed_cells $before $route_args
}
