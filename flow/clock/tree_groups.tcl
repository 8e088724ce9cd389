# Clock groups of the tree

# Return the driving instance terminal of a net, or the name of the port that drives it
proc net_driver { net } {
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      return $candidate
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Return {port gate} for a clock pin: the clock port above it and the nearest clock gate ("ungated" if none),
# found through the tree's buffers, inverters and gates
proc clock_source { iterm } {
  set gate ungated
  set net [$iterm getNet]
  while { $net ne "NULL" && $net ne "" } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    if { ![string match *dbITerm $driver] } {
      return [list $driver $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      if { $gate eq "ungated" } {
        set gate [$inst getName]
      }
      set input [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gate]
}

# Return {kind group} -> db pins for every register, clock-gate and macro clock pin of a clock port
# Registers are grouped by the nearest clock gate above them, and each gate and each macro is a group of its own.
# Macro clock pins that the tree stage has taken off their net are found from their master's clock pin names.
proc clock_tree_groups { clock } {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$iterm getNet] eq "NULL" || [$iterm isOutputSignal] } {
        continue
      }
      if { [$master isBlock] } {
        if { ![regexp {clk} [$mterm getName]] } {
          continue
        }
        set kind macro
      } elseif { [string match ICG* [$master getName]] && [$mterm getName] eq "CLK" } {
        set kind gate
      } elseif { [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [$master getName]] && [$mterm getName] eq "CLK" } {
        set kind registers
      } else {
        continue
      }
      lassign [clock_source $iterm] port gate
      if { $port ne $clock } {
        continue
      }
      switch $kind {
        macro { dict lappend groups [list macro [$inst getName]/[$mterm getName]] $iterm }
        gate { dict lappend groups [list gate [$inst getName]] $iterm }
        registers { dict lappend groups [list registers $gate] $iterm }
      }
    }
  }
  return $groups
}
