# After clock tree synthesis

# Hang each macro's clock pins on a leaf buffer of their own, driven from a net MACRO_CLOCK_LEVELS buffers above the
# register beside them.
set block [ord::get_db_block]
set macro_index 0
dict for {macro pins} $::macro_clock_pins {

  # Take the buffer for one or two clock pins (25 fF each)
  set buffer_cell [lindex $::env(MACRO_CLOCK_BUFFERS) [expr {min([llength $pins], 2) - 1}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] macro_clkbuf_$macro_index]
  set net [odb::dbNet_create $block macro_clk_$macro_index]
  $net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    lassign $entry pin_name register pin_x pin_y
    [[$block findInst $macro] findITerm $pin_name] connect $net
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }

  # Find the net MACRO_CLOCK_LEVELS buffers above the register's clock pin
  set source [[[$block findInst $register] findITerm CLK] getNet]
  for { set level 0 } { $level < $::env(MACRO_CLOCK_LEVELS) } { incr level } {
    foreach iterm [$source getITerms] {
      set input [[$iterm getInst] findITerm A]
      if { [$iterm isOutputSignal] && $input ne "" && $input ne "NULL" } {
        set source [$input getNet]
        break
      }
    }
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net

  # Place it at the pins, and let the legalizer move it out of the macro halo
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  incr macro_index
}
puts "cts: $macro_index macro clock buffers inserted"

# Move each leaf buffer that the builder left far from its flops to their centre
# Run 018 clocked 15 flops of the connection memory through 52 um of wire from their leaf buffer, which broke the
# clock-pin slew limit at sign-off.
set units [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set sinks 0
  set sum_x 0.0
  set sum_y 0.0
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    if { ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      set leaf 0
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if { $driver eq "" || !$leaf || $sinks == 0 } {
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if { ![string match BUF* [$master getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  if { (abs($x - $centre_x) + abs($y - $centre_y)) / $units > $::env(CLOCK_LEAF_DISTANCE) } {
    $buffer setLocation [expr {int($centre_x - [$master getWidth] / 2)}] [expr {int($centre_y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    incr moved_leaves
  }
}
puts "cts: $moved_leaves leaf buffers moved to the centre of their flops"
detailed_placement

# Read the SDC again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)

# Free the kit's delay cells for hold repair, which otherwise strings plain buffers
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

source [file join [file dirname [info script]] .. clock tree_edit.tcl]
estimate_parasitics -placement

# Align each clock group with its clock's mean arrival at the slow corner, by one buffer ahead of its gate a pass
# On run 020's placement the builder left the gated groups between 365 and 434 ps against a 386 ps mean at SS,
# and the port 6 ingress group held two port registers 48 ps late against sign-off's 45 ps port-skew limit.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set delay_buffers 0
for { set pass 1 } { $pass <= $::env(CLOCK_GROUP_PASSES) } { incr pass } {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set removed 0
  set added 0
  dict for {clock pins} $latencies {
    set groups [dict create]
    set times {}
    dict for {pin corners} $pins {
      if { ![dict exists $corners slow] } {
        continue
      }
      set time [expr {[dict get $corners slow] * 1e12}]
      lappend times $time
      set path [tree_path [sta::sta_to_db_pin $pin]]
      set gate ""
      foreach inst $path {
        if { [string match ICG* [[$inst getMaster] getName]] } {
          set gate $inst
          break
        }
      }
      dict lappend groups $gate [list $time [lreverse $path]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    dict for {gate members} $groups {
      set group_mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
      set offset 0.0
      if { $gate ne "" } {
        foreach {pattern early} $::env(CLOCK_GROUP_OFFSETS) {
          if { [string match $pattern [string map {\\ {}} [$gate getName]]] } {
            set offset $early
          }
        }
      }
      set deviation [expr {$group_mean - $mean - $offset}]
      if { abs($deviation) <= $::env(CLOCK_GROUP_WINDOW) } {
        continue
      }

      # Take the gate as the group's head, or the lowest instance that every ungated path passes
      set head $gate
      if { $head eq "" } {
        set common [lindex $members 0 1]
        foreach member $members {
          set path [lindex $member 1]
          set length 0
          while { $length < [llength $common] && [lindex $common $length] eq [lindex $path $length] } {
            incr length
          }
          set common [lrange $common 0 [expr {$length - 1}]]
        }
        set head [lindex $common end]
      }
      set input [tree_clock_input $head]
      if { $head eq "" || $input eq "" || [llength [[$input getNet] getBTerms]] > 0 } {
        continue
      }

      # Hang a late head on the input of the buffer above it, or add a buffer at an early one
      if { $deviation > 0 } {
        set driver [tree_net_driver [$input getNet]]
        if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || \
             [llength [[[[$driver getInst] findITerm A] getNet] getBTerms]] > 0 } {
          puts [format "cts: %s group %s is %.1f ps late, below no buffer to skip" $clock [$head getName] $deviation]
          continue
        }
        tree_skip_driver $input
        incr removed
      } else {
        tree_insert_buffer $input $delay_master clkbuf_delay_$delay_buffers
        incr delay_buffers
        incr added
      }
      puts [format "cts: %s group %s at %.1f ps against a mean of %.1f ps" $clock [$head getName] $group_mean $mean]
    }
  }
  puts "cts: alignment pass $pass, $removed groups moved one buffer up, $added given a delay buffer"
  if { $removed + $added == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Link the scan chains of each clock again by clock arrival, now that the tree is built
# This runs ahead of the port-register window, because it chooses the flops at scan_in and scan_out.
if { $::env(SCAN_ORDER_STEP_PS) > 0 } {
  source [file join [file dirname [info script]] .. scan order_by_clock.tcl]
  foreach { clock first last } $::env(SCAN_CHAINS) {
    set chains {}
    for { set chain $first } { $chain <= $last } { incr chain } {
      lappend chains $chain
    }
    order_scan_chains $chains $::env(SCAN_ORDER_STEP_PS)
  }
  estimate_parasitics -placement
}

# Delay each leaf whose port registers arrive more than CLOCK_PORT_WINDOW ahead of their clock's mean
# Sign-off holds only the port registers to their clock's mean. Run 020's tree left u_path_assign.find_used_q on a
# leaf 47 ps early, inside a group that was aligned.
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact $clock_ports $port] < 0 } {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
  dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if { ![get_property $pin is_port] } {
    dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set delayed_leaves 0
dict for {clock pins} $latencies {
  set times {}
  set leaves [dict create]
  dict for {pin corners} $pins {
    if { ![dict exists $corners slow] } {
      continue
    }
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend times $time
    set iterm [sta::sta_to_db_pin $pin]
    if { [dict exists $port_registers [$iterm getInst]] } {
      dict lappend leaves [tree_net_driver [$iterm getNet]] [list $time $iterm]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict for {driver members} $leaves {
    set early [expr {$mean - [tcl::mathfunc::min {*}[lmap member $members { lindex $member 0 }]]}]
    if { $driver eq "" || $early <= $::env(CLOCK_PORT_WINDOW) } {
      continue
    }
    set leaf [$driver getInst]

    # Delay only the early port registers where the net also drives tree buffers or gates
    # Run 029 delayed a level-1 buffer of the request gate's tree for one flop that the alignment had hung on its
    # net, so every leaf below it came 42 ps later and the scan_out flop of chain 6 sat 48.9 ps from the mean.
    set mixed 0
    foreach load [tree_net_loads [$driver getNet]] {
      if { ![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] } {
        set mixed 1
      }
    }
    if { $mixed } {
      set pins {}
      foreach member $members {
        if { $mean - [lindex $member 0] > $::env(CLOCK_PORT_WINDOW) } {
          lappend pins [lindex $member 1]
        }
      }
      tree_hang_loads $pins $delay_master clkbuf_delay_$delay_buffers
      puts [format "cts: %s net of %s has %d port registers up to %.1f ps early, given a delay buffer" $clock \
        [$leaf getName] [llength $pins] $early]
    } else {
      tree_insert_buffer [tree_clock_input $leaf] $delay_master clkbuf_delay_$delay_buffers
      puts [format "cts: %s leaf %s has port registers %.1f ps early" $clock [$leaf getName] $early]
    }
    incr delay_buffers
    incr delayed_leaves
  }
}
puts "cts: $delayed_leaves port-register leaves delayed"
if { $delayed_leaves > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

# Return the buffers that drive a clock-net pin over CLOCK_LEAF_SLEW at the slow corner
proc slow_clock_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [tree_net_driver $net]
    if { [$net getSigType] ne "CLOCK" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    foreach iterm [tree_net_loads $net] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [get_property $pin slew_max] > $::env(CLOCK_LEAF_SLEW) } {
        lappend drivers $driver
        break
      }
    }
  }
  return $drivers
}

# Upsize each clock buffer that drives a pin over CLOCK_LEAF_SLEW at the slow corner
# The builder sized run 020's leaves so that u_frame.egress_q[0] saw 85 ps at SS after the tree, and sign-off
# allows 60 ps at typical.
proc upsize_slow_clock_drivers {} {
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set drivers [slow_clock_drivers]
    set upsized 0
    foreach driver $drivers {
      set inst [$driver getInst]
      if { ![regexp {^(BUF[^_]*)_(ASAP7_75t_.*)$} [[$inst getMaster] getName] match size flavour] } {
        continue
      }
      set next [expr {[lsearch $::env(CLOCK_LEAF_SIZES) $size] + 1}]
      if { $next == 0 || $next >= [llength $::env(CLOCK_LEAF_SIZES)] } {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $::env(CLOCK_LEAF_SIZES) $next]_$flavour]
      incr upsized
    }
    puts "cts: pass $pass, [llength $drivers] clock drivers over [set ::env(CLOCK_LEAF_SLEW)] ps, $upsized upsized"
    if { $upsized == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
upsize_slow_clock_drivers

# Split each clock net whose pins still see more than CLOCK_LEAF_SLEW, unless its driver hangs on a clock port
# Upsizing run 020's leaf of u_frame.egress_q[0] to BUFx24 left 68 ps at its flops, because the wire to eight flops
# far apart, not the driver, set the slew.
set split_leaves 0
foreach driver [slow_clock_drivers] {
  if { [llength [[[[$driver getInst] findITerm A] getNet] getBTerms]] == 0 } {
    incr split_leaves [tree_split_leaf $driver clkbuf_split_$split_leaves]
  }
}
puts "cts: $split_leaves clock nets split"

# Upsize again for the copies, which load their driver's input net
# Run 029 put a BUFx24 copy 108 um from the BUFx8 that fed the split leaf, and its input saw 100.4 ps at SS.
if { $split_leaves > 0 } {
  detailed_placement
  estimate_parasitics -placement
  upsize_slow_clock_drivers
}

# Give the register-file inputs of each shared net a buffer of their own, one for each macro
# The macros need 50 ps of hold on every input. Where the same net also feeds flops through logic, hold repair put
# its delay cell ahead of all the loads (154 ps on the ingress page bit in run 019), and every setup path through
# the net paid for the macro's hold.
set split_branches 0
set input_buffer [[ord::get_db] findMaster $::env(MACRO_INPUT_BUFFER)]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set macro_pins [dict create]
  set other_loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      dict lappend macro_pins [$inst getName] $iterm
    } else {
      incr other_loads
    }
  }
  if { $other_loads == 0 } {
    continue
  }

  # Place each branch buffer at its macro's pins, and let the legalizer move it out of the halo
  dict for {macro iterms} $macro_pins {
    set buffer [odb::dbInst_create $block $input_buffer macro_inbuf_$split_branches]
    set branch [odb::dbNet_create $block macro_in_$split_branches]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr split_branches
  }
}
puts "cts: $split_branches register-file input branches split from shared nets"
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners, aiming at the tree stage's margin, then legalize
source [file join [file dirname [info script]] stage_margin.tcl]
set ::env(SETUP_SLACK_MARGIN) [stage_margin "clock tree"]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the tree
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -min

# Keep the endpoint slacks for the stage-margin table
source [file join [file dirname [info script]] .. reports endpoint_slacks.tcl]
write_endpoint_slacks 4_cts
