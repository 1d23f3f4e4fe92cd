source [file join [file dirname [info script]] load_corner.tcl]

set spread_limit 0.3
set report_lines {}
set period [get_property [get_clocks rx_fclk] period]

# CAPTURE FLOPS
set parity [dict create]
foreach sink [clock_sinks rx_fclk] {
  dict set parity [lindex $sink 0] [lindex $sink 1]
}
set clock_pins {}
foreach port [lane_ports {^rx_(data\[\d+\]|frame)$}] {
  foreach d_pin [capture_flops $port] {
    set clock_pin [regsub {/D$} $d_pin /CLK]
    if {![dict exists $parity $clock_pin]} {
      set clock_pin [regsub {/D$} $d_pin /CLK_N]
    }
    if {![dict exists $parity $clock_pin]} {
      puts "ERROR: capture flop of $port at $d_pin is not clocked by rx_fclk"
      exit 2
    }
    lappend clock_pins $clock_pin
  }
}
set missing [expr {26 - [llength $clock_pins]}]
if {[llength $clock_pins] == 0} {
  puts "ERROR: no capture flop found"
  exit 2
}

# SPREAD
# Insertion to the rising and the falling capture flops alike, late against
# early, less the credit for the shared path to the fence buffer.
set late_max -1e9
set early_min 1e9
foreach pin $clock_pins {
  set inversions [dict get $parity $pin]
  set late [insertion $pin $inversions max $period]
  set early [insertion $pin $inversions min $period]
  if {$late > $late_max} {
    set late_max $late
    set late_pin $pin
  }
  if {$early < $early_min} {
    set early_min $early
    set early_pin $pin
  }
}
lassign [common_credit $clock_pins] shared credit
set spread [expr {$late_max - $early_min - $credit}]

report_line "rx_fclk at the 26 capture flops, corner $::env(RRS_CORNER), derates of the constraints"
report_line [format "latest insertion     %.3f ns  %s" $late_max $late_pin]
report_line [format "earliest insertion   %.3f ns  %s" $early_min $early_pin]
report_line [format "common path credit   %.3f ns  at %s" $credit $shared]
report_line [format "spread               %.3f ns  (limit %.3f)" $spread $spread_limit]
set failed 0
if {$missing != 0} {
  report_line "MISS rx_capture_flops [llength $clock_pins] found, 26 expected"
  set failed 1
}
if {$spread > $spread_limit} {
  report_line [format "MISS rx_fclk_spread %.2f ns against %.1f" $spread $spread_limit]
  set failed 1
}
report_line [expr {$failed ? "FAIL" : "PASS"}]
write_report $::env(RRS_REPORT)
exit $failed
