proc um {dbu} {
  return [ord::dbu_to_microns [expr {round($dbu)}]]
}

proc dbu {microns} {
  return [ord::microns_to_dbu [expr {double($microns)}]]
}

proc iterm_signal_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  return [expr {[iterm_signal_count $inst] == 2 && [string match "*buf*" [$master getName]]}]
}

proc is_inverter {inst} {
  set master [$inst getMaster]
  return [expr {[iterm_signal_count $inst] == 2 && [string match "*inv*" [$master getName]]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1}} {
      return $iterm
    }
  }
  return ""
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc in_rows {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Unit vector from a port on the outline into the core: rows on that side of
# the pin and none on the other. A pin at the notch's inside corner has rows
# along the edge too, which the second test tells apart.
proc inward {bterm} {
  lassign [bterm_center $bterm] x y
  set step [dbu 20]
  foreach direction {{0 1} {0 -1} {1 0} {-1 0}} {
    lassign $direction dx dy
    if {[in_rows [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
        && ![in_rows [expr {$x - $dx * $step}] [expr {$y - $dy * $step}]]} {
      return $direction
    }
  }
  error "no rows next to port [$bterm getName]"
}

# A point pulled out of every macro and its halo, moved to the nearest side.
proc clear_of_macros {x y {halo 5}} {
  set margin [dbu $halo]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
        [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set best ""
      foreach move [lsort -command {apply {{a b} {
        expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1])}
      }}} $moves] {
        set nx [expr {$x + [lindex $move 0]}]
        set ny [expr {$y + [lindex $move 1]}]
        if {[in_rows $nx $ny]} {
          set best [list $nx $ny]
          break
        }
      }
      if {$best ne ""} {
        lassign $best x y
      }
    }
  }
  return [list $x $y]
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc move_cell {inst x y} {
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
