# Endpoint setup slacks of a stage

# Write the worst setup slack of every timing endpoint, in ps, for the stage-margin table
proc write_endpoint_slacks { stage } {
  set path [file join $::env(REPORTS_DIR) ${stage}_endpoint_slack.tsv]
  set stream [open $path w]
  puts $stream "endpoint\tslack_ps"
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if { $slack eq "INF" || abs($slack) > 1e6 } {
      continue
    }
    puts $stream "[get_full_name $pin]\t[format %.1f $slack]"
    incr count
  }
  close $stream
  puts "endpoint slacks: $count endpoints written to $path"
}
