# Aucilla-TST wall geometry

proc track_coordinates { layer axis } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if { $grid eq "NULL" } {
    error "floorplan: no $layer tracks in the block"
  }
  if { $axis eq "x" } {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc track_pitch { layer axis } {
  set coordinates [track_coordinates $layer $axis]
  return [expr { [lindex $coordinates 1] - [lindex $coordinates 0] }]
}

proc snap { value grid } {
  return [expr { round(double($value) / $grid) * $grid }]
}

proc snap_down { value grid } {
  return [expr { int(floor(double($value) / $grid)) * $grid }]
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "floorplan: macro master $name is not loaded"
  }
  return [list [$master getWidth] [$master getHeight]]
}

# Macro and pin places in database units, from the core, the row site, the tracks and the macro masters
proc wall_geometry { } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Margins in um
  foreach { name microns } {
    edge_strip 6.0
    channel 20.0
    wall_top_gap 5.0
    memory_gap 8.0
    pair_gap 12.0
    pin_end_gap 2.0
  } {
    set $name [expr { round($microns * $units) }]
  }

  # Query the core, the rows and the masters
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set rows [$block getRows]
  if { [llength $rows] == 0 } {
    error "floorplan: the block has no rows"
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  lassign [master_size fakeregfile_128x64] regfile_width regfile_height
  lassign [master_size fakeram7_128x64] sram_width sram_height

  # Keep macro x on both the site grid and the M5 tracks, and macro y on the M4 tracks
  set m5_pitch [track_pitch M5 x]
  set x_grid [expr { $site_width / [gcd $site_width $m5_pitch] * $m5_pitch }]
  set y_grid [track_pitch M4 y]

  # Walls below the top gap, connection memory below the walls
  set wall_top [snap_down [expr { $core_y1 - $wall_top_gap }] $y_grid]
  set wall_bottom [expr { $wall_top - 4 * $regfile_height }]
  set memory_y [snap_down [expr { $wall_bottom - $memory_gap - $sram_height }] $y_grid]
  if { $memory_y < $core_y0 + $edge_strip } {
    error "floorplan: the core is too short for the walls and the connection memory"
  }

  # Wall columns from the core edges inward
  set west_outer [snap [expr { $core_x0 + $edge_strip }] $x_grid]
  set west_inner [snap [expr { $west_outer + $regfile_width + $channel }] $x_grid]
  set east_outer [snap [expr { $core_x1 - $edge_strip - $regfile_width }] $x_grid]
  set east_inner [snap [expr { $east_outer - $channel - $regfile_width }] $x_grid]
  if { $east_inner - ($west_inner + $regfile_width) < 2 * $sram_width + $pair_gap } {
    error "floorplan: the centre is too narrow for the crossbar-select pair"
  }

  # Connection-memory pairs at the wall feet and in the centre
  set west_a $west_outer
  set west_b [snap [expr { $west_a + $sram_width + $pair_gap }] $x_grid]
  set east_a [snap [expr { $core_x1 - $edge_strip - $sram_width }] $x_grid]
  set east_b [snap [expr { $east_a - $pair_gap - $sram_width }] $x_grid]
  set centre [expr { ($core_x0 + $core_x1) / 2.0 }]
  set select_a [snap [expr { $centre - $pair_gap / 2.0 - $sram_width }] $x_grid]
  set select_b [snap [expr { $centre + $pair_gap / 2.0 }] $x_grid]

  return [dict create units $units core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    edge_strip $edge_strip pin_end_gap $pin_end_gap x_grid $x_grid y_grid $y_grid \
    regfile_height $regfile_height wall_top $wall_top wall_bottom $wall_bottom memory_y $memory_y \
    west_outer $west_outer west_inner $west_inner east_outer $east_outer east_inner $east_inner \
    west_inner_right [expr { $west_inner + $regfile_width }] east_inner_left $east_inner \
    west_a $west_a west_b $west_b east_a $east_a east_b $east_b select_a $select_a select_b $select_b]
}
