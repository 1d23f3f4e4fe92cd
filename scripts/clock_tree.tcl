source [file join [file dirname [info script]] load_corner.tcl]

set skew_limit 0.6
set latency_limit 3.5
set report_lines {}
set block [ord::get_db_block]

# CELL ROLES
# Taken from the Liberty views, so that a clock gate or delay cell of any size is known.
proc cell_role {master_name} {
  global cell_roles
  if {[info exists cell_roles($master_name)]} {
    return $cell_roles($master_name)
  }
  set lib_cell [lindex [get_lib_cells -quiet $master_name] 0]
  if {$lib_cell eq ""} {
    set role none
  } elseif {[get_property $lib_cell is_clock_gate]} {
    set role gate
  } elseif {[get_property $lib_cell is_inverter]} {
    set role inverter
  } elseif {[get_property $lib_cell is_buffer]} {
    set role buffer
  } else {
    set role other
  }
  set cell_roles($master_name) $role
  return $role
}

proc pin_flag {master_name pin property} {
  global pin_flags
  set key $master_name/$pin
  if {![info exists pin_flags($key,$property)]} {
    set lib_pin [lindex [get_lib_pins -quiet $key] 0]
    set pin_flags($key,$property) [expr {$lib_pin ne "" && [get_property $lib_pin $property]}]
  }
  return $pin_flags($key,$property)
}

proc instance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# BACKWARD TRACE
# Each clock net resolves once to {port NAME INVERSIONS GATES DRIVERS} or {fail REASON}. A net
# still marked busy when it is met again lies on a loop.
proc trace_net {net} {
  global traced
  set key [$net getId]
  if {[info exists traced($key)]} {
    if {$traced($key) eq "busy"} {
      return [list fail "loop through net [$net getName]"]
    }
    return $traced($key)
  }
  set traced($key) busy
  set traced($key) [trace_driver $net]
  return $traced($key)
}

proc trace_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] 0 0 {}]
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] == 0} {
    return [list fail "undriven net [$net getName]"]
  }
  if {[llength $drivers] > 1} {
    return [list fail "net [$net getName] has [llength $drivers] drivers"]
  }
  set driver [lindex $drivers 0]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set cell [string map {sky130_fd_sc_hd__ ""} $master]
  set role [cell_role $master]
  if {$role ni {gate inverter buffer}} {
    return [list fail "[iterm_name $driver] ($cell), not a clock stage"]
  }

  # Clock gates are followed from CLK, buffers and inverters from their only input.
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$role ne "gate" || [pin_flag $master [[$iterm getMTerm] getName] is_clock]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return [list fail "[$inst getName] ($cell) has [llength $inputs] clock inputs"]
  }
  set input [lindex $inputs 0]
  if {[$input getNet] eq "NULL"} {
    return [list fail "input [iterm_name $input] ($cell) not connected"]
  }

  set upstream [trace_net [$input getNet]]
  if {[lindex $upstream 0] eq "fail"} {
    return $upstream
  }
  lassign $upstream status port inversions gates chain
  return [list port $port [expr {$inversions + ($role eq "inverter")}] [expr {$gates + ($role eq "gate")}] \
    [concat $chain [list [iterm_name $driver]]]]
}

# CLOCK PINS OF THE NETLIST
# Every register, latch and SRAM clock pin, connected or not. Clock gates are stages, not sinks.
set latch_cells {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latch_cells [[sta::sta_to_db_inst $cell] getName] 1
}
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set role [cell_role $master_name]
  if {$role eq "gate"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$role eq "none"} {
      if {[$iterm getSigType] in {SIGNAL CLOCK}} {
        puts "ERROR: no timing view for [$inst getName] ($master_name)"
        exit 2
      }
      continue
    }
    if {![pin_flag $master_name $pin is_register_clock]} {
      continue
    }
    if {[$master isBlock]} {
      set class sram
    } elseif {[dict exists $latch_cells [$inst getName]]} {
      set class latch
    } else {
      set class register
    }
    lappend clock_pins [list $iterm $class]
  }
}
if {[llength $clock_pins] == 0} {
  puts "ERROR: the netlist has no register clock pin"
  exit 2
}

# SINKS BY CLOCK
# The active edge is the fall at CLK_N and GATE_N and the rise elsewhere. With the inversions on
# the way it fixes the edge at the port that clocks the sink.
set other_clocks {rx_fclk ring_clk}
set other_counts [dict create rx_fclk 0 ring_clk 0]
set untraced [dict create]
set sinks {}
foreach entry $clock_pins {
  lassign $entry iterm class
  set pin_name [iterm_name $iterm]
  if {[$iterm getNet] eq "NULL"} {
    dict lappend untraced "clock pin not connected" $pin_name
    continue
  }
  set trace [trace_net [$iterm getNet]]
  if {[lindex $trace 0] eq "fail"} {
    dict lappend untraced [lindex $trace 1] $pin_name
    continue
  }
  lassign $trace status port inversions gates chain
  if {$port in $other_clocks} {
    dict incr other_counts $port
    continue
  }
  if {$port ne "core_clk"} {
    dict lappend untraced "reaches port $port, which carries no clock" $pin_name
    continue
  }
  set pin_edge [expr {[string match "*_N" [[$iterm getMTerm] getName]] ? "fall" : "rise"}]
  set odd [expr {($inversions + ($pin_edge eq "fall")) % 2}]
  if {$class eq "sram"} {
    set class [expr {$gates > 0 ? "sram_gated" : "sram_direct"}]
  }
  lappend sinks [list $pin_name $class $pin_edge [expr {$odd ? "fall" : "rise"}] $chain]
}

# INSERTION
# Arrival of the active edge at the sink less the arrival at the port of the edge that causes it,
# so a sink behind an odd number of inversions is timed from the falling edge at the port.
set port_pin [get_ports core_clk]
foreach kind {max min} {
  foreach edge {rise fall} {
    set port_arrival($kind,$edge) [get_property $port_pin arrival_${kind}_$edge]
  }
}

proc sink_insertion {pin_name pin_edge port_edge kind} {
  global port_arrival
  set arrival [get_property [get_pins $pin_name] arrival_${kind}_$pin_edge]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return [expr {$arrival - $port_arrival($kind,$port_edge)}]
}

set late_max -1e9
set early_min 1e9
set timed {}
foreach sink $sinks {
  lassign $sink pin_name class pin_edge port_edge chain
  set late [sink_insertion $pin_name $pin_edge $port_edge max]
  set early [sink_insertion $pin_name $pin_edge $port_edge min]
  if {$late eq "" || $early eq ""} {
    dict lappend untraced "no arrival of the $pin_edge edge from core_clk" $pin_name
    continue
  }
  lappend timed [list $pin_name $class $port_edge $late]
  if {$late > $late_max} {
    set late_max $late
    set late_sink $sink
  }
  if {$early < $early_min} {
    set early_min $early
    set early_sink $sink
  }
}
if {[llength $timed] == 0} {
  puts "ERROR: no core_clk sink could be timed"
  exit 2
}

# COMMON PATH
# The single-fanout chain from the port is shared by every sink, so its early and late difference
# is credited back (CRPR). Where the latest and earliest sink take different edges at the port,
# the smaller credit of the two edges is taken.
set net [[$block findBTerm core_clk] getNet]
set common_pin ""
set common_inversions 0
set path_inversions 0
while {[llength [net_loads $net]] == 1} {
  set inst [[lindex [net_loads $net] 0] getInst]
  set role [cell_role [[$inst getMaster] getName]]
  set output [instance_output $inst]
  if {$role ni {inverter buffer} || $output eq ""} {
    break
  }
  incr path_inversions [expr {$role eq "inverter"}]
  set net [$output getNet]
  set common_pin [iterm_name $output]
  set common_inversions $path_inversions
}
set credit 0.0
if {$common_pin ne ""} {
  set pin [get_pins $common_pin]
  foreach port_edge {rise fall} {
    set edge [expr {($port_edge eq "fall") ^ ($common_inversions % 2) ? "fall" : "rise"}]
    set edge_credit($port_edge) [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
  }
  set late_edge [lindex $late_sink 3]
  set early_edge [lindex $early_sink 3]
  set credit [expr {min($edge_credit($late_edge), $edge_credit($early_edge))}]
}
set skew [expr {$late_max - $early_min - $credit}]

# SUMMARY
set untraced_count 0
dict for {reason pins} $untraced {
  incr untraced_count [llength $pins]
}
set macro_late {}
foreach entry $timed {
  if {[string match "sram*" [lindex $entry 1]]} {
    lappend macro_late [lindex $entry 3]
  }
}

report_line "core_clk tree, corner $::env(RRS_CORNER), mode $::env(RRS_MODE), derates of the constraints"
report_line [format "clock pins           %d in the netlist: %d on rx_fclk and %d on ring_clk (not counted), %d untraced" \
  [llength $clock_pins] [dict get $other_counts rx_fclk] [dict get $other_counts ring_clk] $untraced_count]
report_line "sinks                [llength $timed] ([llength $macro_late] SRAM clock pins)"
report_line [format "latest arrival       %.3f ns  %s" $late_max [lindex $late_sink 0]]
report_line [format "earliest arrival     %.3f ns  %s" $early_min [lindex $early_sink 0]]
if {[llength $macro_late] > 0} {
  report_line [format "SRAM clock pins      %.3f to %.3f ns (late)" [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
}
report_line [format "common path credit   %.3f ns  at %s" $credit $common_pin]
report_line [format "skew                 %.3f ns  (limit %.3f)" $skew $skew_limit]
report_line [format "insertion delay      %.3f ns  (limit %.3f)" $late_max $latency_limit]
report_line ""

# SINK CLASSES
report_line "Every core_clk sink is timed from the edge at the port that clocks it: the rise behind an even"
report_line "number of inversions and the fall behind an odd number, counting the inverted clock pin (CLK_N,"
report_line "GATE_N) as one. Late insertion is the late arrival of the active edge at the pin less the"
report_line "arrival of that edge at the port. Odd-inversion sinks are those timed from the fall."
report_line ""
set rows {}
set class_names {register registers latch latches sram_gated "SRAM clock pins behind a gate" sram_direct "SRAM clock pins not gated"}
foreach {class label} $class_names {
  set rise_count 0
  set fall_count 0
  set values {}
  foreach entry $timed {
    if {[lindex $entry 1] ne $class} {
      continue
    }
    if {[lindex $entry 2] eq "rise"} {
      incr rise_count
    } else {
      incr fall_count
    }
    lappend values [lindex $entry 3]
  }
  set range [expr {[llength $values] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] : "none"}]
  lappend rows [list $label [llength $values] $rise_count $fall_count $range]
}
set odd_count [llength [lsearch -all -index 2 $timed fall]]
lappend rows [list "all core_clk sinks" [llength $timed] [expr {[llength $timed] - $odd_count}] $odd_count \
  [format "%.3f to %.3f" [tcl::mathfunc::min {*}[lmap entry $timed {lindex $entry 3}]] $late_max]]
table {class sinks "from the rise" "from the fall" "late insertion (ns)"} $rows
report_line "odd-inversion sinks  $odd_count"
foreach entry $timed {
  if {[string match "sram*" [lindex $entry 1]] && [lindex $entry 2] eq "fall"} {
    report_line "  SRAM clock pin on the falling edge at the port: [lindex $entry 0]"
  }
}

# PATHS OF THE EXTREME SINKS
# Every driver from the port to the latest and the earliest sink, with the edge that it passes,
# its arrival from the port edge, place and fanout.
proc stage_kind {role net_name} {
  if {$role eq "gate"} {
    return "clock gate"
  }
  if {[string match "core_clk_trunk*" $net_name] || $net_name eq "core_clk_tap"} {
    return "trunk"
  }
  return $role
}

proc print_sink_path {label sink kind} {
  global block port_arrival
  lassign $sink pin_name class pin_edge port_edge chain
  report_line ""
  report_line "$label sink $pin_name, [llength $chain] stages, $port_edge edge at the port"
  report_line [format "  %-5s %-44s %-26s %-5s %8s  %-20s %6s  %s" stage driver cell edge arrival "location (um)" fanout kind]
  set edge $port_edge
  set stage 0
  foreach driver $chain {
    regexp {^(.*)/[^/]+$} $driver -> inst_name
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    set role [cell_role $master]
    if {$role eq "inverter"} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set arrival [get_property [get_pins $driver] arrival_${kind}_$edge]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      report_line "ERROR: no $kind arrival at $driver"
      write_report $::env(RRS_REPORT)
      exit 2
    }
    set out_net [[instance_output $inst] getNet]
    lassign [$inst getLocation] x y
    report_line [format "  %-5d %-44s %-26s %-5s %8.3f  (%7.1f, %7.1f) %6d  %s" $stage $driver \
      [string map {sky130_fd_sc_hd__ ""} $master] $edge [expr {$arrival - $port_arrival($kind,$port_edge)}] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [net_loads $out_net]] \
      [stage_kind $role [$out_net getName]]]
    incr stage
  }
  set arrival [sink_insertion $pin_name $pin_edge $port_edge $kind]
  regexp {^(.*)/[^/]+$} $pin_name -> sink_name
  set inst [$block findInst $sink_name]
  lassign [$inst getLocation] x y
  report_line [format "  %-5s %-44s %-26s %-5s %8.3f  (%7.1f, %7.1f)" sink $pin_name \
    [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] $pin_edge $arrival \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

print_sink_path latest $late_sink max
print_sink_path earliest $early_sink min
report_line ""

# UNTRACED SINKS
# A clock pin that reaches no clock port, or that the timer sees no core_clk edge at, is a miss.
if {$untraced_count > 0} {
  report_line "untraced clock pins  $untraced_count"
  dict for {reason pins} $untraced {
    report_line "  [llength $pins] clock pins, $reason"
    foreach pin_name [lsort -dictionary $pins] {
      report_line "    $pin_name"
    }
  }
  report_line ""
}

set failed 0
if {$untraced_count > 0} {
  report_line "MISS core_clk_sinks $untraced_count clock pins not traced to a clock port"
  set failed 1
}
if {$skew > $skew_limit} {
  report_line [format "MISS core_clk_skew %.2f ns against %.1f" $skew $skew_limit]
  set failed 1
}
if {$late_max > $latency_limit} {
  report_line [format "MISS core_clk_insertion %.2f ns against %.1f" $late_max $latency_limit]
  set failed 1
}
report_line [expr {$failed ? "FAIL" : "PASS"}]
write_report $::env(RRS_REPORT)
exit $failed
