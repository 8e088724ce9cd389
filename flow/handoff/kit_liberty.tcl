# Kit Liberty for hand-off timing

# Read the kit's Liberty files, with the clock gates' clock arcs made unconditional
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every register behind a
# clock gate unclocked in scan shift. A copy of each such file in the work folder drops the when line of the
# gate's combinational arc, as the sign-off's own copies do, so that both time the same clock tree.
proc read_kit_liberty { files work } {
  set condition {when : "(ENA) + (!ENA * SE)";}
  file mkdir $work
  foreach path $files {
    if { [file extension $path] eq ".lib" } {
      set stream [open $path]
      set text [read $stream]
      close $stream
      if { [string first $condition $text] >= 0 } {
        set lines {}
        set group ""
        set type ""
        foreach line [split $text "\n"] {
          if { [regexp {^\s*(\w+)\s*\([^)]*\)\s*\{\s*$} $line -> group] } {
            set type ""
          }
          regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
          if { $group eq "timing" && [string match combinational* $type] && [string trim $line] eq $condition } {
            regexp {^\s*} $line line
          }
          lappend lines $line
        }
        set copy [file join $work [file tail $path]]
        set stream [open $copy.[pid] w]
        puts -nonewline $stream [join $lines "\n"]
        close $stream
        file rename -force $copy.[pid] $copy
        set path $copy
      }
    }
    read_liberty $path
  }
}
