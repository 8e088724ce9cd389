# Placement timing by path group

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc unit_of { pin } {
  set name [string map {\\ {}} [get_full_name $pin]]
  if { [regexp {^(g_port\[[0-9]+\]\.u_[a-z]+)\.} $name -> unit] } {
    return $unit
  }
  if { [regexp {^([^./]+)[./]} $name -> unit] } {
    return $unit
  }
  return "port $name"
}

# Summarize setup at the slow corner
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Collect the worst path to each failing or near-critical endpoint
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 400 -sort_by_slack]
puts "place_paths: [llength $paths] endpoints within 400 ps of failing"

set groups [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  if { [dict exists $groups $key] } {
    dict with groups $key {
      incr count
    }
    continue
  }
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" } {
      incr depth
    }
  }
  dict set groups $key [dict create slack $slack start [get_full_name $start] end [get_full_name $end] \
    depth [expr { max($depth - 1, 0) }] count 1]
}

# Write the ten worst groups
set report [open $::env(REPORTS_DIR)/3_place_path_groups.txt w]
set line [format "%-4s %-50s %9s %6s %6s  %s" rank group slack depth paths "worst start / end"]
puts $line
puts $report $line
set rank 0
set ordered {}
foreach key [dict keys $groups] {
  lappend ordered [list $key [dict get $groups $key slack]]
}
foreach item [lsort -real -index 1 $ordered] {
  if { [incr rank] > 10 } {
    break
  }
  set group [dict get $groups [lindex $item 0]]
  set line [format "%-4d %-50s %9.1f %6d %6d  %s / %s" $rank [lindex $item 0] [dict get $group slack] \
    [dict get $group depth] [dict get $group count] [dict get $group start] [dict get $group end]]
  puts $line
  puts $report $line
}
close $report

# Count the threshold-voltage mix
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] } {
    dict incr counts $flavour
    incr total
  }
}
dict for {flavour count} $counts {
  puts [format "place_paths: %-2s %6d cells, %.1f%%" $flavour $count [expr { 100.0 * $count / $total }]]
}
