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
