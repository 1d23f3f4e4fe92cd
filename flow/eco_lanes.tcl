# LOAD
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_DB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc must_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "lane ECO: no $kind $name"
  }
  return $object
}

# Late rx_fclk insertion at the slow corner to the capture flops of each edge, from the pins of the
# fence's two branch drivers.
proc branch_insertion {} {
  set period [get_property [get_clocks rx_fclk] period]
  set rise [get_property [get_pins rx_fclk_rise_buf/X] arrival_max_rise]
  set fall [expr {[get_property [get_pins rx_fclk_fall_drv/Y] arrival_max_rise] - $period / 2.0}]
  return [format "rising flops %.3f ns, falling flops %.3f ns" $rise $fall]
}

# Worst slack into and out of the 26 capture flops, the lane ports' budgets among them.
proc capture_slack {kind} {
  set flops [get_cells -of_objects [get_pins -of_objects [get_nets {rx_fclk_rise rx_fclk_fall}] -filter "direction == input"]]
  set worst ""
  foreach side {-to -from} {
    foreach path [find_timing_paths $side $flops -path_delay $kind -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "lane ECO: no $kind path at the capture flops"
  }
  return $worst
}

# FALLING BRANCH
# The fence's inverter drives the 13 capture flops of the falling edge and reaches them about
# 0.21 ns ahead of the rising flops' clkbuf_8 at the slow corner, as it is one stage where the
# buffer is two. With OCV the falling lanes' late data then trails the early clock by more than the
# lane limit. A cell ahead of the inverter delays that branch alone and leaves the inverter's drive
# of the flops as it is. The fence stage that feeds both branches is a clkbuf_1, whose delay
# follows its load, so the cell's input capacitance must come near the inverter's, or the rising
# flops move earlier as well.
set inverter [must_find Inst rx_fclk_fall_drv]
if {![string match "*inv*" [[$inverter getMaster] getName]]} {
  error "lane ECO: rx_fclk_fall_drv is a [[$inverter getMaster] getName], not an inverter"
}
set inverter_input [$inverter findITerm A]
set fence_net [$inverter_input getNet]
set flops 0
foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
    incr flops
  }
}
if {$flops != 13} {
  error "lane ECO: rx_fclk_fall_drv clocks $flops flops, 13 expected"
}

extract_parasitics -ext_model_file $::env(ECO_RCX_MAX) -for_timing
puts $report "before, slow corner, maximum RC: [branch_insertion]"
set setup_before [capture_slack max]
set hold_before [capture_slack min]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The fence's cells are dont_touch, so the inverter is released for the rewiring alone.
global_route -start_incremental
set master [[ord::get_db] findMaster $::env(LANES_DELAY_CELL)]
if {$master eq "NULL"} {
  error "lane ECO: no cell $::env(LANES_DELAY_CELL)"
}
set delay [odb::dbInst_create $block $master rx_fclk_fall_delay]
set delayed_net [odb::dbNet_create $block rx_fclk_fall_delayed]
$inverter setDoNotTouch 0
$inverter_input disconnect
[$delay findITerm A] connect $fence_net
[$delay findITerm X] connect $delayed_net
$inverter_input connect $delayed_net
$inverter setDoNotTouch 1

# FENCE LEAD
# Sign-off holds the capture flops within 0.5 ns of the mean rx_fclk arrival over all its registers.
# Where the register tree reaches the registers behind them later than that, LANES_LEAD_CELL goes
# ahead of the fence's delay cell and ahead of each lane's, so that the capture flops move later
# with their clock and data alike. Each lead drives a dlygate4sd3 input on both sides, so the lanes
# keep their balance against the clock. The lead's OCV adds to both sides of every lane, so it must
# stay short: with a clkdlybuf4s25_1 (0.47 ns at ss) no clock insertion met every lane.
set leads {}
set rewired [list $fence_net $delayed_net]
if {$::env(LANES_LEAD_CELL) ne ""} {
  set lead_master [[ord::get_db] findMaster $::env(LANES_LEAD_CELL)]
  if {$lead_master eq "NULL"} {
    error "lane ECO: no cell $::env(LANES_LEAD_CELL)"
  }
  set lead_loads [list rx_fclk_fence_delay rx_fclk_fence_lead]
  foreach inst [$block getInsts] {
    if {[regexp {^rx_lane_delay_(\d+)$} [$inst getName] -> index]} {
      lappend lead_loads [$inst getName] rx_lane_lead_$index
    }
  }
  if {[llength $lead_loads] != 28} {
    error "lane ECO: [expr {[llength $lead_loads] / 2 - 1}] lane delay cells, 13 expected"
  }
  foreach {load_name lead_name} $lead_loads {
    set load [must_find Inst $load_name]
    set load_input [$load findITerm A]
    set source_net [$load_input getNet]
    set lead [odb::dbInst_create $block $lead_master $lead_name]
    set lead_net [odb::dbNet_create $block ${lead_name}_out]
    $load setDoNotTouch 0
    $load_input disconnect
    [$lead findITerm A] connect $source_net
    [$lead findITerm X] connect $lead_net
    $load_input connect $lead_net
    $load setDoNotTouch 1
    lappend leads [list $lead $load]
    lappend rewired $source_net $lead_net
  }
}

# RX TREE
# Cells of the register tree of rx_fclk that LANES_TREE_CELLS names take a stronger cell, so that
# the registers behind the capture flops are clocked earlier. They are legalized where they stand,
# and their nets routed again.
set resized {}
foreach spec $::env(LANES_TREE_CELLS) {
  lassign [split $spec :] name cell
  set inst [must_find Inst $name]
  set tree_master [[ord::get_db] findMaster $cell]
  if {$tree_master eq "NULL"} {
    error "lane ECO: no cell $cell for $name"
  }
  set on_tree 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend rewired $net
      if {[string match "*rx_fclk_tree*" [$net getName]]} {
        set on_tree 1
      }
    }
  }
  if {!$on_tree} {
    error "lane ECO: $name is not on the register tree of rx_fclk"
  }
  set touched_now [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $tree_master]} {
    error "lane ECO: $name cannot take $cell"
  }
  $inst setDoNotTouch $touched_now
  lappend resized [list $inst [$inst getPlacementStatus]]
  puts $report "resized $name to $cell"
}

# PLACEMENT
# The new cells join the fence and start beside the cells that they drive. Every other cell is
# locked, so that only the new and the resized ones are legalized.
set fence [must_find Region rx_fence]
set added [list $delay]
$fence addInst $delay
lassign [$inverter getLocation] x y
$delay setLocation [expr {$x - [$master getWidth]}] $y
$delay setPlacementStatus PLACED
foreach pair $leads {
  lassign $pair lead load
  $fence addInst $lead
  lassign [$load getLocation] x y
  $lead setLocation [expr {$x - [[$lead getMaster] getWidth]}] $y
  $lead setPlacementStatus PLACED
  lappend added $lead
}
set moving $added
foreach pair $resized {
  lassign $pair inst status
  $inst setPlacementStatus PLACED
  lappend moving $inst
}
set standing {}
foreach inst [$block getInsts] {
  if {$inst ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
foreach pair $resized {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
foreach inst $added {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
global_connect
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst ni $moving && [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "lane ECO: legalization moved [join $moved {, }]"
}
lassign [$delay getLocation] x y
puts $report [format "placed rx_fclk_fall_delay (%s) at (%.2f, %.2f) um, %.2f um from the inverter" \
  [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
  [ord::dbu_to_microns [expr {abs($x - [lindex [$inverter getLocation] 0]) + abs($y - [lindex [$inverter getLocation] 1])}]]]
foreach pair $leads {
  lassign $pair lead load
  lassign [$lead getLocation] x y
  lassign [$load getLocation] load_x load_y
  puts $report [format "placed %s (%s) at (%.2f, %.2f) um, %.2f um from %s" [$lead getName] [[$lead getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]] [$load getName]]
}

foreach pair $resized {
  lassign $pair inst status
  lassign [dict get $cells_before [$inst getName]] old_master old_location
  lassign [$inst getLocation] x y
  puts $report [format "legalized %s (%s) at (%.2f, %.2f) um, %.2f um from where it stood" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {abs($x - [lindex $old_location 0]) + abs($y - [lindex $old_location 1])}]]]
}

# ROUTING
# The rewired nets lose their wires and are routed again with the new ones.
foreach net [lsort -unique $rewired] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set drc_report [file rootname $::env(ECO_REPORT)]_drc.rpt
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 0
puts $report "rerouted nets: [join [lsort [lmap net [lsort -unique $rewired] {$net getName}]] { }]"

for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts $report "antenna round $round: $violations nets in violation"
  if {$violations == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $drc_report -verbose 0
}
if {[file size $drc_report] > 0} {
  error "lane ECO: the router left violations, see $drc_report"
}

# AFTER
extract_parasitics -ext_model_file $::env(ECO_RCX_MAX) -for_timing
puts $report "after, slow corner, maximum RC: [branch_insertion]"
puts $report [format "capture flops, both corners at maximum RC: setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
  $setup_before [capture_slack max] $hold_before [capture_slack min]]

# The frozen check's except list reads the added and the rewired cells from these lines.
puts $report "cells added and rewired:"
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts $report "  added [$inst getName]"
  }
}
puts $report "  changed [$inverter getName]"
foreach pair $leads {
  puts $report "  changed [[lindex $pair 1] getName]"
}
foreach pair $resized {
  puts $report "  resized [[lindex $pair 0] getName]"
}
close $report
write_db $::env(ECO_OUT_DB)
