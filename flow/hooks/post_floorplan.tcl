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

# Share the register files' write-mask ties
# The mask is held high, and repair_tie_fanout gives each of its 64 pins a tie cell of its own. One tie for eight
# neighbouring pins keeps each tie's load at 40 fF and saves 56 cells a register file.
set ties_removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  for { set bit 0 } { $bit < 64 } { incr bit } {
    set iterm [$inst findITerm "wmask_in\[$bit\]"]
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" || ![string match TIEHI* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2 } {
      error "ties: [$inst getName] wmask_in\[$bit\] is not driven by a tie cell of its own"
    }
    if { $bit % 8 == 0 } {
      set shared $net
      continue
    }
    $iterm disconnect
    $iterm connect $shared
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
puts "ties: $ties_removed write-mask tie cells removed, one kept for every eight mask pins"
