set start_limit 46.0
set start_tolerance 1.0
set report_lines {}

proc report_line {text} {
  global report_lines
  lappend report_lines $text
  puts $text
}

# The L of the die: its polygon, or the box less the obstruction that fills a
# corner of it (the notch).
proc die_outline {} {
  set block [ord::get_db_block]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  if {[llength $points] > 4} {
    return $points
  }
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set notch ""
  set best 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$area > $best && [$box xMax] == $x1 && [$box yMax] == $y1} {
      set best $area
      set notch $box
    }
  }
  if {$notch eq ""} {
    return $points
  }
  set nx [$notch xMin]
  set ny [$notch yMin]
  return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $ny] [list $nx $ny] [list $nx $y1] [list $x0 $y1]]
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
  set points [die_outline]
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
