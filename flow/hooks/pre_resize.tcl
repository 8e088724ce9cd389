# Before the placement repair

# Buffer the scan ports that stitching left bare
# The chains are stitched after buffer_ports has run, so a scan port can meet a flip-flop pin or drive a
# functional net directly. Each such port gets a buffer of its own beside its pin.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set added 0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { ![string match scan_* $name] || $net == "NULL" } {
    continue
  }

  # Skip ports that already see exactly one buffer
  set pins [$net getITerms]
  if { [llength $pins] == 1 && [llength [$net getBTerms]] == 1 \
         && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]] } {
    continue
  }

  # Move every cell pin to a new net and join the two nets through the buffer
  set inner [odb::dbNet_create $block "scan_port_net_$added"]
  foreach pin $pins {
    $pin disconnect
    $pin connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$added"]
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # Place it at the pin, inside the core
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "scan: $added port buffers added"

# Buffer scan_mode
# The flow's SDC holds scan_mode by case analysis, and repair_design leaves a constant net alone. The net is
# freed for one repair pass, so that its 80 loads get a buffer tree within the slew limit.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
