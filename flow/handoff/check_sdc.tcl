# Read-back of one hand-off SDC

source [file join [file dirname [info script]] kit_liberty.tcl]

set started [clock seconds]
set sdc $::env(CHECK_SDC)
set work $::env(CHECK_WORK)

# Read the kit
suppress_message STA 1212
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_kit_liberty $::env(CHECK_LIBS) [file join $work liberty]

# Link the netlist, whose fill, decap and tap cells have a LEF and no Liberty
suppress_message ORD 2011
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# Read the parasitics
read_spef $::env(CHECK_SPEF)
puts "check_sdc: loaded $::env(CHECK_NETLIST) and $::env(CHECK_SPEF) in [expr {[clock seconds] - $started}] s"

# Read the SDC
puts "check_sdc: reading $sdc"
if { [catch { read_sdc $sdc } message] } {
  puts "check_sdc: error: read_sdc stopped: $message"
  exit 1
}
puts "check_sdc: read $sdc"

# Time as the sign-off does
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Collect the port delays and held ports as the timer holds them
file mkdir $work
set effective [file join $work [file rootname [file tail $sdc]].effective.sdc]
write_sdc -no_timestamp $effective
set stream [open $effective]
set budgets {}
set held {}
foreach line [split [read $stream] "\n"] {
  if { [regexp {^set_(input|output)_delay\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> direction ports] } {
    set sides [expr { [regexp { -min } $line] ? "min" : [regexp { -max } $line] ? "max" : "min max" }]
    foreach port $ports {
      foreach side $sides {
        dict set budgets $direction $port $side 1
      }
    }
  } elseif { [regexp {^set_case_analysis\s+\S+\s+\[get_ports \{([^\}]*)\}\]\s*$} $line -> ports] } {
    foreach port $ports {
      dict set held $port 1
    }
  }
}
close $stream

# Check that every port has its budget
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  set counted 0
  foreach port $ports {
    set name [get_full_name $port]
    if { [dict exists $clock_ports $name] || [dict exists $held $name] } {
      continue
    }
    incr counted
    foreach side {max min} {
      if { ![dict exists $budgets $direction $name $side] } {
        puts "check_sdc: missing: $name has no -$side $direction delay"
      }
    }
  }
  puts "check_sdc: $direction ports: $counted with budgets checked"
}
puts "check_sdc: clock ports: [lsort [dict keys $clock_ports]], held by case analysis: [lsort [dict keys $held]]"

# Check the constraints as the timer sees them
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
foreach line [split $findings "\n"] {
  puts "check_sdc: setup: $line"
}
puts "check_sdc: check_setup gave [llength [split $findings "\n"]] line(s)"

# Report the worst slacks
foreach {side word} {max setup min hold} {
  puts [format "check_sdc: worst %s slack %.1f ps" $word [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Classify each combinational arc of the timing model
# A path through a register's clear or preset pin is no combinational path. The timer leaves those pins' arcs
# disabled, so an arc with a path only once they are enabled comes from an asynchronous clear, and every other
# arc from an input to an output is combinational.
proc reached { from targets } {
  set ends [find_timing_paths -from [get_ports $from] -to [get_ports $targets] -unconstrained -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1]
  return [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
}

set arcs {}
if { [info exists ::env(CHECK_ARCS)] } {
  foreach {from to} $::env(CHECK_ARCS) {
    dict lappend arcs $from $to
  }
}
set kinds {}
dict for {from targets} $arcs {
  foreach to [reached $from $targets] {
    dict set kinds $from $to logic
  }
}
set ::sta_preset_clear_arcs_enabled 1
dict for {from targets} $arcs {
  set open {}
  foreach to $targets {
    if { ![dict exists $kinds $from $to] } {
      lappend open $to
    }
  }
  if { [llength $open] } {
    foreach to [reached $from $open] {
      dict set kinds $from $to clear
    }
  }
}
set ::sta_preset_clear_arcs_enabled 0
dict for {from targets} $arcs {
  foreach to $targets {
    puts "check_sdc: arc: $from $to [expr { [dict exists $kinds $from $to] ? [dict get $kinds $from $to] : "none" }]"
  }
}
puts "check_sdc: done in [expr {[clock seconds] - $started}] s"
