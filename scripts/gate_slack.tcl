source [file join [file dirname [info script]] load_corner.tcl]

# GATE ENABLES
# Each clock gate's enable is checked by the gate's own setup and hold arcs at GATE against its
# clock input. Register and SRAM port gates are the sdlclkp cells, the tx_fclk gate the dlclkp.
set report [open $::env(RRS_REPORT) w]
set failed 0
foreach {kind pattern} {register *__sdlclkp_* tx_fclk *__dlclkp_*} {
  set count 0
  set worst_setup ""
  set worst_hold ""
  foreach cell [get_cells -hierarchical *] {
    if {![string match $pattern [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -quiet "[get_full_name $cell]/GATE"]
    if {[llength $pin] == 0} {
      continue
    }
    incr count
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      puts $report "ERROR: enable of [get_full_name $cell] is not timed (setup $setup, hold $hold)"
      set failed 1
      continue
    }
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
      set worst_setup [list $setup [get_full_name $cell]]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold [get_full_name $cell]]
    }
  }
  if {$count == 0} {
    puts $report "ERROR: no $kind gate found"
    set failed 1
    continue
  }
  set verdict [expr {[lindex $worst_setup 0] >= 0 && [lindex $worst_hold 0] >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $report [format "%s %s %s: %d gates, setup %+.3f ns at %s, hold %+.3f ns at %s, %s" \
    $::env(RRS_CORNER) $::env(RRS_MODE) $kind $count [lindex $worst_setup 0] [lindex $worst_setup 1] \
    [lindex $worst_hold 0] [lindex $worst_hold 1] $verdict]
}
close $report
exit $failed
