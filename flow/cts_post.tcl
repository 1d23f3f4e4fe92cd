# TIE CELLS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# TX LAUNCH FLOPS
# Kept at their cell and place, so that the lanes and tx_fclk leave alike.
foreach name {tx_launch_clk tx_launch_clk_n} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}

# TIMING REPAIR
# The constraints are read again now that the tree is built, so that port
# delays follow the clock arrival.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
