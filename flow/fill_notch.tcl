# NOTCH
# The fill step covers the whole die, but the notch belongs to the link transceiver. Every fill
# shape that reaches into the hard placement blockage of the notch is taken out again.
set block [ord::get_db_block]
set notch_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend notch_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $notch_boxes] == 0} {
  error "no hard blockage found for the notch"
}

set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  foreach notch_box $notch_boxes {
    lassign $notch_box x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
puts "fill: $removed shapes taken out of the notch"

# The fill step has written its database before this hook runs, so it is written again.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
