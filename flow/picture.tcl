read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid would cover the cells, so the picture leaves it out.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_PNG)
