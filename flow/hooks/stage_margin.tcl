# Stage setup margins

set ::stage_margin_table [file normalize [file join [file dirname [info script]] .. .. scripts stage_margins.tsv]]

# Return a stage's setup margin in ps from the stage-margin table, which the stage's repair aims at
proc stage_margin { stage } {
  set path $::stage_margin_table
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    set fields [split $line \t]
    if { [lindex $fields 0] eq $stage } {
      set margin [lindex $fields 2]
      if { ![string is double -strict $margin] } {
        error "stage_margin: unreadable margin for $stage in $path"
      }
      return $margin
    }
  }
  error "stage_margin: $path has no row for $stage"
}
