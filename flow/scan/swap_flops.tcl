# Scan flop swap

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
set kept 0
set present 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if { [string match SDFH* $master] } {
    incr present
    continue
  }
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour] } {
    if { [regexp {^DFF} $master] } {
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $twin == "NULL" } {
    error "scan: no scan twin for $master"
  }

  # Record the flop's nets
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  set name [$flop getName]
  set orient [$flop getOrient]
  set location [$flop getLocation]
  set status [$flop getPlacementStatus]

  # Replace it by its twin under the same name
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if { $status != "NONE" } {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops, $present already scan flops, $kept other flops kept"
if { $swapped + $present == 0 } {
  error "scan: no scan flop in the design"
}

# Take the SLVT clock gates, whose enable setup is 34 ps against 57 ps for RVT at the slow corner. The ingress
# wall gate samples pins that arrive 410 ps into the cycle, early in the tree.
set gate_master [$db findMaster ICGx1_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "scan: $gates clock gates moved to SLVT"

write_db $::env(SYNTH_ODB)
