# Aucilla-TST macro placement

source [file join [file dirname [info script]] walls.tcl]

proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] getName] eq $master && [string match $pattern $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "floorplan: expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set walls [wall_geometry]
set units [dict get $walls units]
puts [format "macros: walls from y %.3f to %.3f, connection memory at y %.3f" \
  [expr { [dict get $walls wall_bottom] / double($units) }] [expr { [dict get $walls wall_top] / double($units) }] \
  [expr { [dict get $walls memory_y] / double($units) }]]

# List the register-file walls, port p in row p/2, even ports in the outer columns
set places {}
for { set row 0 } { $row < 4 } { incr row } {
  set y [expr { [dict get $walls wall_top] - ($row + 1) * [dict get $walls regfile_height] }]
  foreach column { outer inner } port [list [expr { 2 * $row }] [expr { 2 * $row + 1 }]] {
    if { $column eq "outer" } {
      lassign [list [dict get $walls west_outer] MY [dict get $walls east_outer] R0] west_x west_orient east_x east_orient
    } else {
      lassign [list [dict get $walls west_inner] R0 [dict get $walls east_inner] MY] west_x west_orient east_x east_orient
    }
    lappend places [list "Ingress port $port" fakeregfile_128x64 "g_port\\\[$port\\\].u_ingress.*" $west_x $y $west_orient]
    lappend places [list "Egress port $port" fakeregfile_128x64 "g_port\\\[$port\\\].u_egress.*" $east_x $y $east_orient]
  }
}

# List the connection-memory pairs
set memory_y [dict get $walls memory_y]
set select_y [dict get $walls wall_bottom]
foreach { label pattern x y orient } [list \
  "Ingress address, page A" u_conn_mem.u_ingress_addr_a.* [dict get $walls west_a] $memory_y MY \
  "Ingress address, page B" u_conn_mem.u_ingress_addr_b.* [dict get $walls west_b] $memory_y R0 \
  "Crossbar select, page A" u_conn_mem.u_select_a.* [dict get $walls select_a] $select_y MY \
  "Crossbar select, page B" u_conn_mem.u_select_b.* [dict get $walls select_b] $select_y R0 \
  "Egress address, page A" u_conn_mem.u_egress_addr_a.* [dict get $walls east_a] $memory_y R0 \
  "Egress address, page B" u_conn_mem.u_egress_addr_b.* [dict get $walls east_b] $memory_y MY] {
  lappend places [list $label fakeram7_128x64 $pattern $x $y $orient]
}

# Place and fix every macro
foreach place $places {
  lassign $place label master pattern x y orient
  set inst [find_macro $master $pattern]
  set location [list [format %.3f [expr { $x / double($units) }]] [format %.3f [expr { $y / double($units) }]]]
  puts "macros: $label at $location $orient"
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
}

# Check the macros stay on their grid and in the core, and abut or leave a channel
lassign [dict get $walls core] core_x0 core_y0 core_x1 core_y1
set minimum_gap [expr { round(4.0 * $units) }]
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![$inst isFixed] } {
    error "floorplan: macro [$inst getName] has no place in the floorplan"
  }
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if { [$box xMin] % [dict get $walls x_grid] != 0 || [$box yMin] % [dict get $walls y_grid] != 0 } {
    error "floorplan: $name at [$box xMin] [$box yMin] is off the macro grid"
  }
  if { [$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1 } {
    error "floorplan: $name lies outside the core"
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $boxes {
  lassign $first first_name ax0 ay0 ax1 ay1
  foreach second [lrange $boxes [expr { [lsearch -exact $boxes $first] + 1 }] end] {
    lassign $second second_name bx0 by0 bx1 by1
    set gap [expr { max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1) }]
    if { $gap < 0 || (0 < $gap && $gap < $minimum_gap) } {
      error [format "floorplan: %s and %s are %.3f um apart" $first_name $second_name [expr { $gap / double($units) }]]
    }
  }
}
puts "macros: [llength $boxes] macros placed and checked"
