# LOAD
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc worst {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc must_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "functional ECO: no $kind $name"
  }
  return $object
}

# Clock slew of the tree's leaves as routed, before any change, for the choice of leaves below
extract_parasitics -ext_model_file $::env(ECO_RCX)
set leaf_slew [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        dict set leaf_slew [$net getName] [get_property $pin slew_max]
      }
    }
  }
}

# START
# Filler cells give way to the patch and are placed again after routing. Metal fill would stand
# in the way of new wires, and the final step fills again.
remove_fillers
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts $report "metal fill shapes taken out: $fills"
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# PATCH
# The generated patch calls these for its nets, gates, registers, cut roots, rewired pins and
# swept gates.
set eco_new_insts {}
set eco_new_registers {}
set eco_touched_nets {}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "functional ECO: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect {inst connections} {
  foreach {pin name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "functional ECO: [$inst getName] has no pin $pin"
    }
    set net [must_find Net $name]
    $iterm connect $net
    lappend ::eco_touched_nets [$net getName]
  }
}

proc eco_cell {name master connections} {
  set inst [odb::dbInst_create $::block [must_find_master $master] $name]
  eco_connect $inst $connections
  lappend ::eco_new_insts $inst
}

proc eco_register {name master connections} {
  set inst [odb::dbInst_create $::block [must_find_master $master] $name]
  eco_connect $inst $connections
  lappend ::eco_new_insts $inst
  lappend ::eco_new_registers $inst
}

proc must_find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "functional ECO: no cell $name"
  }
  return $master
}

proc eco_cut {root cut} {
  set net [must_find Net $root]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "functional ECO: net $root has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  $driver disconnect
  $driver connect [must_find Net $cut]
  lappend ::eco_touched_nets $root $cut
}

proc eco_rewire {name pin net_name} {
  set iterm [[must_find Inst $name] findITerm $pin]
  lappend ::eco_touched_nets [[$iterm getNet] getName] $net_name
  $iterm disconnect
  $iterm connect [must_find Net $net_name]
}

set eco_removed {}
proc eco_remove {name} {
  set inst [must_find Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend ::eco_touched_nets [$net getName]
    }
  }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

set eco_classes [dict create]
proc eco_class {name candidates} {
  dict set ::eco_classes $name $candidates
}

source $::env(ECO_PATCH_TCL)

# Nets that the sweep left without pins
set nets_removed 0
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts $report "patch: [llength $eco_new_insts] cells added ([llength $eco_new_registers] registers),\
  [llength $eco_removed] removed, $nets_removed nets removed"

# PLACEMENT
# New cells start at the middle of the placed cells that they connect to, patch cells after the
# cells that they read, and are then legalized with every standing cell locked.
set pending $eco_new_insts
for {set round 0} {$round < 20 && [llength $pending] > 0} {incr round} {
  set still {}
  foreach inst $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
          set box [$neighbour getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set pending $still
}
if {[llength $pending] > 0} {
  error "functional ECO: [llength $pending] new cells connect to no placed cell"
}

set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_new_insts $inst] < 0} {
    lappend standing $inst
    $inst setPlacementStatus LOCKED
  }
}
# A large patch is spread by the global placer from these starting points, with every standing
# cell locked, before it is legalized. Legalization alone moved a patch of 14,000 cells out of the
# crowded middles of their cones and left paths of 40 ns.
global_placement -incremental -skip_io -density 0.70
detailed_placement

# NEAREST EQUAL NETS
# A net that the routed design carries several times over, such as a reset or a buffered
# select, is taken from the copy nearest to each new cell.
proc eco_distance_to_net {inst net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[lsearch -exact $::eco_new_insts $other] >= 0} {
      continue
    }
    set other_box [$other getBBox]
    set d [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc net_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return [lindex [$net getBTerms] 0]
  }
  return ""
}

set moved_pins 0
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || ![dict exists $eco_classes [$net getName]]} {
      continue
    }
    set best $net
    set best_distance [eco_distance_to_net $inst $net]
    foreach name [dict get $eco_classes [$net getName]] {
      # The sweep may have taken a candidate's driver.
      set candidate [$block findNet $name]
      if {$candidate eq "NULL" || [net_driver_of $candidate] eq ""} {
        continue
      }
      set d [eco_distance_to_net $inst $candidate]
      if {$d >= 0 && ($best_distance < 0 || $d < $best_distance)} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend eco_touched_nets [$net getName] [$best getName]
      incr moved_pins
    }
  }
}
puts $report "pins moved to a nearer net of equal value: $moved_pins"

# CLOCK
# Each new register joins a leaf of the existing tree that clocks registers of the same clock
# without a gate and takes no other new register: the leaf with the least slew as routed plus
# ECO_LEAF_SLEW_PER_UM for each micron between the register and the middle of the leaf's sinks.
# The register then moves to that middle, so that the leaf wire grows by little and the leaves
# that are near the slew limit are left alone.
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

set leaves {}
foreach name $eco_clock_nets {
  set net [must_find Net $name]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    incr sinks
  }
  if {$sinks > 0 && [dict exists $leaf_slew $name]} {
    lappend leaves [list $net [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] [dict get $leaf_slew $name]]
  }
}

set slew_per_unit [expr {$::env(ECO_LEAF_SLEW_PER_UM) / double([$block getDbUnitsPerMicron])}]
set taken [dict create]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach register $eco_new_registers {
  set box [$register getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y slew
    if {[dict exists $taken [$net getName]]} {
      continue
    }
    set d [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    set cost [expr {$slew + $d * $slew_per_unit}]
    if {$best eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "functional ECO: no clock leaf left for [$register getName]"
  }
  lassign $best net x y slew
  dict set taken [$net getName] 1
  [$register findITerm CLK] connect $net
  $register setLocation $x [expr {$y / $site_height * $site_height}]
  lappend eco_touched_nets [$net getName]
  puts $report [format "clock: %s on %s (slew %.3f ns at the slow corner before), moved %.1f um to its sinks' middle" \
    [$register getName] [$net getName] $slew [expr {$best_distance / 1000.0}]]
}
detailed_placement

# SCAN
# Chains are traced back from each scan output through buffers and inverters. Each new register
# goes into the chain of its nearest scan register, just ahead of it, among the chains that may
# grow, so that chain lengths stay within one of each other.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chain_of [dict create]
set lengths [dict create]
set scan_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_out\[(\d+)\]$} $port -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$index\]"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "functional ECO: chain $index stops at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set chain_of [$inst getName] $index
      lappend scan_registers $inst
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "functional ECO: chain $index passes [$inst getName]"
    }
  }
  dict set lengths $index $length
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [lsearch -exact $eco_new_registers $inst] < 0} {
    incr scan_count
  }
}
if {[dict size $chain_of] != $scan_count} {
  error "functional ECO: $scan_count scan registers, [dict size $chain_of] on chains"
}
# Only chains of registers on the same clock leaves take the new registers; the chains of the
# other clocks keep their lengths.
set clock_leaf [dict create]
foreach name $eco_clock_nets {
  dict set clock_leaf $name 1
}
set eligible [dict create]
foreach inst $scan_registers {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [dict exists $clock_leaf [$clock getName]]} {
    dict set eligible [dict get $chain_of [$inst getName]] 1
  }
}
set total [llength $eco_new_registers]
foreach chain [dict keys $eligible] {
  incr total [dict get $lengths $chain]
}
set low [expr {$total / [dict size $eligible]}]
set high_count [expr {$total % [dict size $eligible]}]
set room [dict create]
foreach chain [dict keys $lengths] {
  dict set room $chain 0
}
foreach chain [lsort -command {apply {{a b} {
  expr {[dict get $::lengths $b] - [dict get $::lengths $a]}}}} [dict keys $eligible]] {
  set target [expr {$high_count > 0 ? $low + 1 : $low}]
  incr high_count -1
  set grow [expr {$target - [dict get $lengths $chain]}]
  if {$grow < 0} {
    error "functional ECO: chain $chain is longer than the balanced length"
  }
  dict set room $chain $grow
}

# Pairs of a new register and a chain, each with the chain's nearest register, are taken in the
# order of their distance, so that no register takes a far chain that another could fill.
set pairs {}
foreach register $eco_new_registers {
  set nearest [dict create]
  foreach inst $scan_registers {
    set chain [dict get $chain_of [$inst getName]]
    if {[dict get $room $chain] == 0} {
      continue
    }
    set d [distance $register $inst]
    if {![dict exists $nearest $chain] || $d < [lindex [dict get $nearest $chain] 0]} {
      dict set nearest $chain [list $d $inst]
    }
  }
  dict for {chain pair} $nearest {
    lappend pairs [list [lindex $pair 0] $register $chain [lindex $pair 1]]
  }
}
set stitched [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair d register chain best
  if {[dict exists $stitched [$register getName]] || [dict get $room $chain] == 0} {
    continue
  }
  dict set stitched [$register getName] 1
  dict incr room $chain -1
  set scd [$best findITerm SCD]
  set feed [$scd getNet]
  $scd disconnect
  [$register findITerm SCD] connect $feed
  [$register findITerm SCE] connect [[$best findITerm SCE] getNet]
  $scd connect [[$register findITerm Q] getNet]
  lappend eco_touched_nets [$feed getName] [[[$register findITerm Q] getNet] getName]
  dict set chain_of [$register getName] $chain
  puts $report "scan: [$register getName] ahead of [$best getName] on $chain, [format %.1f [expr {$d / 1000.0}]] um"
}
if {[dict size $stitched] != [llength $eco_new_registers]} {
  error "functional ECO: [dict size $stitched] of [llength $eco_new_registers] new registers stitched"
}
dict for {chain length} $lengths {
  puts $report "scan chain $chain: [llength [dict keys [dict filter $chain_of value $chain]]] registers, $length before"
}

# TIMING REPAIR
# Slew, capacitance and fanout of the new nets are repaired first; timing only when a check
# fails. Standing cells are not resized here.
global_route -start_incremental
estimate_parasitics -global_routing
foreach inst $standing {
  $inst setDoNotTouch 1
}
repair_design -slew_margin 20 -cap_margin 20
foreach inst $standing {
  $inst setDoNotTouch 0
}
detailed_placement
estimate_parasitics -global_routing
set setup_placed [worst max]
set hold_placed [worst min]
puts $report [format "placed: setup %.3f ns, hold %.3f ns" $setup_placed $hold_placed]
if {$setup_placed < 0 || $hold_placed < 0} {
  foreach inst $standing {
    $inst setDoNotTouch 1
  }
  repair_timing -setup_margin 0.02 -hold_margin 0.02
  foreach inst $standing {
    $inst setDoNotTouch 0
  }
  detailed_placement
  estimate_parasitics -global_routing
  puts $report [format "repaired: setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
}

# A standing driver that the patch loads too much gets buffers for its new loads. Standing cells
# may take another size of the same footprint, and are never moved, rebuilt or taken out.
if {[worst max] < 0} {
  repair_timing -setup -setup_margin 0.02 -skip_cell_moves -match_cell_footprint -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_size_down
  detailed_placement
  estimate_parasitics -global_routing
  puts $report [format "buffered: setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
}

# The buffers that timing repair added get the same slew and capacitance repair.
foreach inst $standing {
  $inst setDoNotTouch 1
}
repair_design -slew_margin 20 -cap_margin 20
foreach inst $standing {
  $inst setDoNotTouch 0
}
detailed_placement
estimate_parasitics -global_routing
puts $report [format "design rules repaired: setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Cells that repair added carry the patch's prefix, so that the sign-off's frozen check can name
# every added cell.
set repair_count 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![string match eco_* [$inst getName]]
      && [lsearch -exact $eco_new_registers $inst] < 0} {
    incr repair_count
    $inst rename eco_repair_$repair_count
  }
}
puts $report "repair cells: $repair_count"

# ROUTING
# Nets with a new, resized or moved cell on them, and nets whose pins changed, lose their wires
# and are routed again.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set dirty [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set dirty $name $net
  }
}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set dirty $name $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 0
puts $report "rerouted nets: [dict size $dirty]"

# ROUTED DESIGN RULES
# The wires as routed, with the slow corner's maximum RC, can still leave a new net over its slew
# or capacitance limit. Such nets are repaired on the routed database, with the standing cells
# untouched, and the nets of new or resized cells are routed again, up to two rounds.
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_MAX) -for_timing
  set before [cell_states]
  global_route -start_incremental
  foreach inst $standing {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
  foreach inst $standing {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      if {![dict exists $before $name]} {
        incr repair_count
        $inst rename eco_repair_$repair_count
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set dirty [$net getName] $net
        }
      }
    }
  }
  puts $report "routed design rules, round $round: [dict size $dirty] nets to route again"
  if {[dict size $dirty] == 0} {
    global_route -end_incremental
    break
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 0
}
puts $report "repair cells in all: $repair_count"

# ANTENNAS
# Long new wires may break the antenna rule again: diodes, then the router, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts $report "antenna round $round: $violations nets in violation"
  if {$violations == 0} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 0
}

extract_parasitics -ext_model_file $::env(ECO_RCX)
puts $report [format "routed: setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
close $report
write_db $::env(ECO_OUT_DB)
