# LOAD
# A layout at one corner in one mode, from make's variables: RRS_DB, RRS_LIBS, RRS_SDC,
# RRS_SPEF (left empty before routing), RRS_RC.
foreach name {RRS_DB RRS_LIBS RRS_SDC RRS_CORNER RRS_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach lib $::env(RRS_LIBS) {
  read_liberty $lib
}
read_db $::env(RRS_DB)
set ::clock_tree_built 1
read_sdc $::env(RRS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(RRS_SPEF)] && $::env(RRS_SPEF) ne ""} {
  read_spef $::env(RRS_SPEF)
} else {
  source $::env(RRS_RC)
  estimate_parasitics -placement
}

proc report_line {text} {
  global report_lines
  lappend report_lines $text
  puts $text
}

# REPORT TABLES
proc rule {widths} {
  return [join [lmap width $widths {string repeat = $width}] "  "]
}

proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set line [lmap width $widths cell $header {format "%-*s" $width $cell}]
  report_line [rule $widths]
  report_line [string trimright [join $line "  "]]
  report_line [rule $widths]
  foreach row $rows {
    report_line [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  report_line [rule $widths]
  report_line ""
}

proc write_report {name} {
  global report_lines
  file mkdir [file dirname $name]
  set handle [open $name w]
  puts $handle [join $report_lines "\n"]
  close $handle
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

# LAUNCH PATH
# The driver of a net, and the signal and clock inputs of a cell, for walks along the tx_fclk path.
proc tx_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# CLOCK NETWORK
# Sinks of a clock port, each with the number of inversions on its way.
proc clock_sinks {port} {
  set sinks {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  clock_walk $net 0 sinks
  return $sinks
}

proc clock_walk {net inversions sinks_name} {
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {$pin in {clk0 clk1}} {
        lappend sinks [list [$inst getName]/$pin $inversions]
      }
      continue
    }
    if {[$master isSequential] && ![string match "*lclkp*" [$master getName]]} {
      if {$pin in {CLK CLK_N}} {
        lappend sinks [list [$inst getName]/$pin [expr {$inversions + ($pin eq "CLK_N")}]]
      }
      continue
    }
    set out ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set out $other
      }
    }
    if {$out eq ""} {
      continue
    }
    if {[string match "*lclkp*" [$master getName]] && $pin ne "CLK"} {
      continue
    }
    if {[string match "*xor*" [$master getName]]} {
      continue
    }
    set flip [string match "*inv*" [$master getName]]
    clock_walk [$out getNet] [expr {$inversions + $flip}] sinks
  }
}

# Arrival at a sink of the edge that clocks it, late or early, less the source edge.
proc sink_latency {pin_name inversions kind period} {
  set pin [get_pins $pin_name]
  set transition [expr {[string match "*/CLK_N" $pin_name] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_${kind}_${transition}]
  set edge [expr {$inversions % 2 ? $period / 2.0 : 0.0}]
  return [expr {$arrival - $edge}]
}

# PORT CELLS
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Capture flops of a busy-return lane: the registers that the port reaches
# through buffers alone.
proc capture_flops {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [capture_walk $net]
}

proc capture_walk {net} {
  set flops {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend flops [iterm_name $iterm]
    } elseif {[regexp {buf|dly} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend flops {*}[capture_walk [$other getNet]]
        }
      }
    }
  }
  return $flops
}

# Launch flops and the XOR of a request-port output, back through its buffers.
proc launch_cells {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set xor ""
  set flops {}
  launch_walk $net xor flops
  return [list $xor $flops]
}

proc launch_walk {net xor_name flops_name} {
  upvar $xor_name xor
  upvar $flops_name flops
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend flops [$inst getName]
      continue
    }
    if {[string match "*xor*" [$master getName]]} {
      set xor [$inst getName]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        launch_walk [$input getNet] xor flops
      }
    }
  }
}

# Lanes of a port group in pin order.
proc lane_ports {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  return [lsort -dictionary $ports]
}

# Clock arrival at a register pin, less the ideal edge at the clock port.
proc insertion {pin_name inversions kind period} {
  return [sink_latency $pin_name $inversions $kind $period]
}

# Driver output pins on the way from the clock port to a register pin, port side first.
proc clock_ancestors {pin_name} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set chain [linsert $chain 0 [iterm_name $driver]]
    set inst [$driver getInst]
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        set net [$input getNet]
        break
      }
    }
    if {$net eq ""} {
      break
    }
  }
  return $chain
}

# Deepest pin shared by the clock paths of all the given register pins, with the
# late less early arrival there, the credit that CRPR gives back.
proc common_credit {pins} {
  set chains [lmap pin $pins {clock_ancestors $pin}]
  set shared ""
  for {set index 0} {1} {incr index} {
    set candidate [lindex $chains 0 $index]
    if {$candidate eq ""} {
      break
    }
    foreach chain $chains {
      if {[lindex $chain $index] ne $candidate} {
        set candidate ""
      }
    }
    if {$candidate eq ""} {
      break
    }
    set shared $candidate
  }
  if {$shared eq ""} {
    return [list "" 0.0]
  }
  set pin [get_pins $shared]
  set rise [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
  set fall [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall]}]
  return [list $shared [expr {min($rise, $fall)}]]
}
