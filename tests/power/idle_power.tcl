# Idle power of the final layout

# Read the corner's Liberty and the layout
suppress_message STA 1212
foreach lib $::env(IDLE_LIBS) {
  read_liberty $lib
}
read_db $::env(IDLE_ODB)

# Read the parasitics, or estimate them from the placement
# The sign-off writes "*DIVIDER |" into a flat layout's SPEF, so the reader takes its divider from the file.
if { $::env(IDLE_SPEF) eq "placement" } {
  source $::env(IDLE_LAYER_RC)
  estimate_parasitics -placement
} else {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(IDLE_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(IDLE_SPEF)
  sta::set_path_divider /
}

# Apply the functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)

# Annotate the idle window
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
report_power

# Sum the standard cells and the macros apart
set totals [dict create std_cells {0 0 0 0} macros {0 0 0 0}]
set instances [dict create std_cells 0 macros 0]
foreach inst [sta::network_leaf_instances] {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  set group [expr { $master ne "NULL" && [$master isBlock] ? "macros" : "std_cells" }]
  set sums {}
  foreach sum [dict get $totals $group] part [sta::instance_power $inst [sta::cmd_scene]] {
    lappend sums [expr { $sum + $part }]
  }
  dict set totals $group $sums
  dict incr instances $group
}
dict for {group sums} $totals {
  puts "POWER $group [dict get $instances $group] [join $sums { }]"
}

# Count the register clock pins that toggle, and those that toggle in the simulation
foreach clock {core_clk fab_clk} {
  set toggling 0
  set simulated 0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    lassign [get_property $pin activity] rate duty origin
    if { $rate > 0 } {
      incr toggling
      if { $origin eq "vcd" } {
        incr simulated
      }
    }
  }
  puts "CLOCKPINS $clock [llength $pins] $toggling $simulated"
}

# Report each clock gate output
set gate_outputs {}
foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  lappend gate_outputs $pin
  lassign [get_property $pin activity] rate duty origin
  puts "GATE [get_full_name $pin] $rate $origin"
}

# Walk the gated trees through their buffers and inverters
# A pin that the activity search reaches only from a clock port takes the SDC's free-running rate,
# which is wrong behind a stopped gate, so every pin there must have simulated activity.
set behind 0
set free_running 0
set queue $gate_outputs
while { [llength $queue] } {
  set queue [lassign $queue driver]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
    incr behind
    if { [lindex [get_property $pin activity] 2] eq "clock" } {
      incr free_running
    }
    set cell [[$pin instance] liberty_cell]
    if { $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
      lappend queue [get_pins -of_objects [$pin instance] -filter "direction == output"]
    }
  }
}
puts "BEHIND $behind $free_running"

# List the largest idle standard cells
set largest {}
foreach inst [sta::network_leaf_instances] {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  if { $master eq "NULL" || ![$master isBlock] } {
    lappend largest [list [lindex [sta::instance_power $inst [sta::cmd_scene]] 3] [get_full_name $inst]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $largest] 0 9] {
  puts "LARGEST [lindex $entry 1] [lindex $entry 0]"
}

# Tally where each pin's activity came from
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] eq "NULL" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
dict for {origin count} $origins {
  puts "ORIGIN $origin $count"
}
puts "IDLE POWER DONE"
