source [file join [file dirname [info script]] load_corner.tcl]

set skew_limit 0.6
set latency_limit 3.5
set report_lines {}
set period [get_property [get_clocks core_clk] period]

# COMMON PATH
# The single-fanout chain from the port is shared by every sink, so its
# early and late difference is credited back (CRPR).
set net [[[ord::get_db_block] findBTerm core_clk] getNet]
set common_pin ""
while {[llength [net_loads $net]] == 1} {
  set iterm [lindex [net_loads $net] 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    break
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      set net [$other getNet]
      set common_pin "[$inst getName]/[[$other getMTerm] getName]"
    }
  }
}
set credit 0.0
if {$common_pin ne ""} {
  set pin [get_pins $common_pin]
  set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
}

# SINKS
set sinks [clock_sinks core_clk]
if {[llength $sinks] == 0} {
  puts "ERROR: core_clk reaches no sink"
  exit 2
}
set late_max -1e9
set early_min 1e9
set macro_pins 0
set macro_late {}
foreach sink $sinks {
  lassign $sink pin_name inversions
  set late [sink_latency $pin_name $inversions max $period]
  set early [sink_latency $pin_name $inversions min $period]
  if {[string match "*/clk?" $pin_name]} {
    incr macro_pins
    lappend macro_late $late
  }
  if {$late > $late_max} {
    set late_max $late
    set late_pin $pin_name
  }
  if {$early < $early_min} {
    set early_min $early
    set early_pin $pin_name
  }
}
set skew [expr {$late_max - $early_min - $credit}]

report_line "core_clk tree, corner $::env(RRS_CORNER), mode $::env(RRS_MODE), derates of the constraints"
report_line "sinks                [llength $sinks] ($macro_pins SRAM clock pins)"
report_line [format "latest arrival       %.3f ns  %s" $late_max $late_pin]
report_line [format "earliest arrival     %.3f ns  %s" $early_min $early_pin]
if {$macro_pins > 0} {
  report_line [format "SRAM clock pins      %.3f to %.3f ns (late)" [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
}
report_line [format "common path credit   %.3f ns  at %s" $credit $common_pin]
report_line [format "skew                 %.3f ns  (limit %.3f)" $skew $skew_limit]
report_line [format "insertion delay      %.3f ns  (limit %.3f)" $late_max $latency_limit]

# PATHS OF THE EXTREME SINKS
# Every driver from the port to the latest and the earliest sink, with the
# edge that reaches the sink, its late or early arrival, place and fanout.
# A path that cannot be traced from the port ends the check as failed.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm core_clk] getNet]

proc stage_kind {master_name net_name} {
  if {[string match "*lclkp*" $master_name]} {
    return "clock gate"
  }
  if {[string match "core_clk_trunk*" $net_name] || $net_name eq "core_clk_tap"} {
    return "trunk"
  }
  if {[string match "*inv*" $master_name]} {
    return "inverter"
  }
  return "buffer"
}

# Drivers back from a sink to the port, through the clock input of a gate.
proc clock_drivers {pin_name} {
  global clock_port_net
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  set chain {}
  while {$net ne $clock_port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength $chain] > 40} {
      report_line "ERROR: clock path of $pin_name does not reach the core_clk port"
      exit 2
    }
    set chain [linsert $chain 0 [iterm_name $driver]]
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      report_line "ERROR: no clock input on [$inst getName] ahead of $pin_name"
      exit 2
    }
    set net [$input getNet]
  }
  return $chain
}

proc print_sink_path {label pin_name kind} {
  global period
  set block [ord::get_db_block]
  set chain [clock_drivers $pin_name]
  set inverters 0
  foreach driver $chain {
    regexp {^(.*)/[^/]+$} $driver -> inst_name
    if {[string match "*inv*" [[[$block findInst $inst_name] getMaster] getName]]} {
      incr inverters
    }
  }
  set flips [expr {$inverters + [string match "*/CLK_N" $pin_name]}]
  set port_edge [expr {$flips % 2 ? "fall" : "rise"}]
  set offset [expr {$flips % 2 ? $period / 2.0 : 0.0}]
  report_line ""
  report_line "$label sink $pin_name, [llength $chain] stages, $port_edge edge at the port"
  report_line [format "  %-5s %-44s %-26s %-5s %8s  %-20s %6s  %s" stage driver cell edge arrival "location (um)" fanout kind]
  set edge $port_edge
  set stage 0
  foreach driver $chain {
    regexp {^(.*)/[^/]+$} $driver -> inst_name
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {[string match "*inv*" $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set arrival [get_property [get_pins $driver] arrival_${kind}_$edge]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      report_line "ERROR: no $kind arrival at $driver"
      exit 2
    }
    set out_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out_net [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    report_line [format "  %-5d %-44s %-26s %-5s %8.3f  (%7.1f, %7.1f) %6d  %s" $stage $driver \
      [string map {sky130_fd_sc_hd__ ""} $master] $edge [expr {$arrival - $offset}] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [net_loads $out_net]] \
      [stage_kind $master [$out_net getName]]]
    incr stage
  }
  set arrival [get_property [get_pins $pin_name] arrival_${kind}_$edge]
  regexp {^(.*)/[^/]+$} $pin_name -> sink_name
  lassign [[$block findInst $sink_name] getLocation] x y
  report_line [format "  %-5s %-44s %-26s %-5s %8.3f  (%7.1f, %7.1f)" sink $pin_name \
    [string map {sky130_fd_sc_hd__ ""} [[[$block findInst $sink_name] getMaster] getName]] $edge \
    [expr {$arrival - $offset}] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

print_sink_path latest $late_pin max
print_sink_path earliest $early_pin min
report_line ""

set failed 0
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
