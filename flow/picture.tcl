read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The grid would cover the cells, so the picture leaves it out.
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# The image covers the die exactly, so that a pixel maps back to a place on it.
set die [$block getDieArea]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set resolution [expr {([$die xMax] - [$die xMin]) / $dbu / $width}]
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
  [expr {[$die yMax] / $dbu}]] -resolution $resolution $::env(PICTURE_PNG)

# Pixels of the cells that PICTURE_MARK_PATTERNS name, for scripts/mark_picture.py
if {[info exists ::env(PICTURE_MARKS)]} {
  set marks [open $::env(PICTURE_MARKS) w]
  foreach inst [$block getInsts] {
    foreach pattern $::env(PICTURE_MARK_PATTERNS) {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu / $resolution}]
        set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) / $dbu / $resolution}]
        puts $marks [format "%.1f %.1f %s" $x $y [$inst getName]]
        break
      }
    }
  }
  close $marks
}
