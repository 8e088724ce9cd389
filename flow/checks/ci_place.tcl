# Placement checks for continuous integration

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

# Make every object query fail when it matches nothing
set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ci_$query
  proc $query { args } [format {
    set found [ci_%1$s {*}$args]
    if { [llength $found] == 0 } {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}

puts "ci: reading $::env(SDC_FILE)"
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  lappend failures "constraints: $message"
}

foreach query $queries {
  rename $query {}
  rename ci_$query $query
}

# Check every endpoint and input is constrained
puts "ci: checking constraints"
if { ![check_setup -verbose] } {
  lappend failures "constraints: check_setup reports unconstrained or unclocked objects"
}

# Legalize a copy, so that every cell sits on the rails and clear of the macro halos
puts "ci: legalizing a copy for the grid and floorplan checks"
detailed_placement
write_db $::env(RESULTS_DIR)/3_3_place_gp_legal.odb

# Check every supply pin reaches the grid
foreach net {VDD VSS} {
  puts "ci: checking the $net grid"
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "grid: $net: $message"
  }
}

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if { [$pin getSigType] in {POWER GROUND} && [$pin getNet] == "NULL" } {
      incr floating
    }
  }
}
if { $floating > 0 } {
  lappend failures "grid: $floating supply pins unconnected"
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "ci: FAIL $failure"
  }
  exit 1
}
puts "ci: placement checks passed"
