# After floorplan

# Check the scan flops are in
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match DFFHQN* [[$inst getMaster] getName]] } {
    incr plain_flops
  }
}
if { $plain_flops > 0 } {
  error "scan: $plain_flops plain flops left; run the scan swap on 1_synth.odb first"
}

# Time placement against the tree that the last run built
source [file join [file dirname [info script]] .. clock tree_latency.tcl]
set_tree_latency $::env(PRE_TREE_LATENCY)
