set start_limit 46.0
set start_tolerance 1.0
set report_lines {}

proc report_line {text} {
  global report_lines
  lappend report_lines $text
  puts $text
}

# AREAS
# Cells count by their outline, taps, fill and decap aside; the L is the die
# polygon, notch excluded.
proc areas {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE" && ![regexp {tap|fill|decap|diode} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set points [[$block getDieAreaPolygon] getPoints]
  set twice 0.0
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x1 y1
    set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
  }
  set outline [expr {abs($twice) / 2.0 / pow([$block getDbUnitsPerMicron], 2)}]
  return [list $cells $macros $outline]
}

# One database a session: the start (floorplan) is held to the specification's
# utilization, the final layout is reported.
read_db $::env(RRS_DB)
lassign [areas] cells macros outline
set value [expr {100.0 * ($cells + $macros) / $outline}]
set stage $::env(RRS_STAGE)
report_line [format "%-6s cells %.0f um2, SRAMs %.0f um2, L %.0f um2, utilization %.1f %%" $stage $cells $macros $outline $value]
set failed 0
if {$stage eq "start"} {
  set failed [expr {abs($value - $start_limit) > $start_tolerance}]
  if {$failed} {
    report_line [format "MISS utilization_start %.1f %% against %.0f %%" $value $start_limit]
  }
  report_line [expr {$failed ? "FAIL" : [format "PASS: starting utilization within %.0f of %.0f %%" $start_tolerance $start_limit]}]
}
set handle [open $::env(RRS_REPORT) a]
puts $handle [join $report_lines "\n"]
close $handle
exit $failed
