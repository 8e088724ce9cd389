# Aucilla-TST pin placement

source [file join [file dirname [info script]] walls.tcl]

proc bus { name high low } {
  set bits {}
  for { set bit $high } { $bit >= $low } { incr bit -1 } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread the pins evenly from low to high, each on the nearest track
proc spread_on_tracks { low high count layer axis } {
  set coordinates [track_coordinates $layer $axis]
  set offset [lindex $coordinates 0]
  set pitch [expr { [lindex $coordinates 1] - $offset }]
  set positions {}
  for { set index 0 } { $index < $count } { incr index } {
    if { $count == 1 } {
      set wanted [expr { ($low + $high) / 2.0 }]
    } else {
      set wanted [expr { $low + $index * double($high - $low) / ($count - 1) }]
    }
    lappend positions [expr { $offset + round(($wanted - $offset) / $pitch) * $pitch }]
  }
  if { [llength [lsort -unique -integer $positions]] != $count } {
    error "floorplan: $count pins do not fit on $layer tracks from $low to $high"
  }
  return $positions
}

# Place one row of pins, listed north to south or west to east, and return the placements
proc place_pin_row { label side layer names low high } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set axis [expr { $side in {west east} ? "y" : "x" }]
  set positions [spread_on_tracks $low $high [llength $names] $layer $axis]
  if { $axis eq "y" } {
    set positions [lreverse $positions]
  }
  set placed {}
  foreach name $names position $positions {
    if { [$block findBTerm $name] eq "NULL" } {
      error "floorplan: the block has no port $name"
    }
    switch $side {
      west { set location [list [$die xMin] $position] }
      east { set location [list [$die xMax] $position] }
      north { set location [list $position [$die yMax]] }
      south { set location [list $position [$die yMin]] }
    }
    set location [lmap value $location { format %.3f [expr { $value / double($units) }] }]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed [list place_pin -pin_name $name -layer $layer -location $location]
  }
  puts [format "pins: %s, %d on %s %s from %.3f to %.3f" $label [llength $names] $side $layer \
    [expr { [lindex [lsort -integer $positions] 0] / double($units) }] \
    [expr { [lindex [lsort -integer $positions] end] / double($units) }]]
  return $placed
}

set walls [wall_geometry]
set gap [dict get $walls pin_end_gap]
set placed {}

# Port bands beside their macros, port 0 to the north
set band [expr { double([dict get $walls wall_top] - [dict get $walls wall_bottom]) / 8 }]
for { set port 0 } { $port < 8 } { incr port } {
  set top [expr { [dict get $walls wall_top] - $port * $band - $gap / 2.0 }]
  set bottom [expr { [dict get $walls wall_top] - ($port + 1) * $band + $gap / 2.0 }]
  set low_bit [expr { 64 * $port }]
  set ingress [concat "ing_valid\[$port\]" "ing_parity\[$port\]" [bus ing_data [expr { $low_bit + 63 }] $low_bit]]
  set egress [concat "egr_valid\[$port\]" "egr_parity\[$port\]" [bus egr_data [expr { $low_bit + 63 }] $low_bit]]
  lappend placed {*}[place_pin_row "ingress port $port" west M4 $ingress $bottom $top]
  lappend placed {*}[place_pin_row "egress port $port" east M4 $egress $bottom $top]
}

# Frame marks below the walls
set frame_top [expr { [dict get $walls wall_bottom] - $gap }]
set units [dict get $walls units]
lappend placed {*}[place_pin_row "ingress frame marks" west M4 {ing_sof ing_swap} \
  [expr { $frame_top - $units }] $frame_top]
lappend placed {*}[place_pin_row "egress frame mark" east M4 {egr_sof} [expr { $frame_top - $units / 2.0 }] $frame_top]

# North edge over the centre, inputs west of the clocks and outputs east
set left [expr { [dict get $walls west_inner_right] + $gap }]
set right [expr { [dict get $walls east_inner_left] - $gap }]
set ahb_inputs [concat ahb_hsel ahb_hwrite ahb_hready [bus ahb_htrans 1 0] [bus ahb_hsize 2 0] [bus ahb_haddr 7 0] \
  [bus ahb_hwdata 63 0]]
set clocks {fab_rst_n fab_clk core_clk core_rst_n}
set ahb_outputs [concat ahb_hreadyout ahb_hresp [bus ahb_hrdata 63 0]]
set pitch [expr { double($right - $left) / ([llength $ahb_inputs] + [llength $clocks] + [llength $ahb_outputs] + 3) }]
set split_one [expr { $left + $pitch * [llength $ahb_inputs] }]
set split_two [expr { $split_one + $pitch * ([llength $clocks] + 3) }]
lappend placed {*}[place_pin_row "AHB-Lite inputs" north M5 $ahb_inputs $left [expr { $split_one - $pitch }]]
lappend placed {*}[place_pin_row "clocks and resets" north M5 $clocks [expr { $split_one + $pitch }] \
  [expr { $split_two - 2 * $pitch }]]
lappend placed {*}[place_pin_row "AHB-Lite outputs" north M5 $ahb_outputs $split_two $right]

# South edge, one input and one output a chain, spread over the core
set scan {scan_mode scan_en}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lassign [dict get $walls core] core_x0 core_y0 core_x1 core_y1
lappend placed {*}[place_pin_row "scan" south M5 $scan [expr { $core_x0 + [dict get $walls edge_strip] }] \
  [expr { $core_x1 - [dict get $walls edge_strip] }]]

# Check that every signal port has a place
set named [lsort -unique [lmap placement $placed { lindex $placement 2 }]]
set missing {}
foreach term [[ord::get_db_block] getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact -sorted $named [$term getName]] < 0 } {
    lappend missing [$term getName]
  }
}
if { [llength $missing] != 0 } {
  error "floorplan: [llength $missing] ports have no place, [lrange $missing 0 4]"
}
if { [llength $named] != [llength $placed] } {
  error "floorplan: a port is placed twice"
}

# Write the placements as a script of their own, which the read-back of the abstract runs without a database
if { [info exists ::env(RESULTS_DIR)] } {
  set record [open [file join $::env(RESULTS_DIR) 2_1_floorplan_pins.tcl] w]
  puts $record "# Aucilla-TST pin places"
  foreach placement $placed {
    puts $record $placement
  }
  close $record
}
puts "pins: [llength $placed] pins placed"
