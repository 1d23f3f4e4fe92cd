# LOAD
define_corners slow fast
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc extract {} {
  extract_parasitics -ext_model_file $::env(ECO_RCX)
}

proc worst {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

# BEFORE
extract
set setup_before [worst max]
set hold_before [worst min]
set report [open $::env(ECO_REPORT) w]
puts $report [format "before: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
# CELL SWAPS
# Each INSTANCE:CELL of ECO_SWAPS takes another cell of the same footprint, for trims that are
# measured on the routed layout; its nets are routed again below. The wires no longer reach the
# new cell's pins, so the swap comes after the extraction above.
set block [ord::get_db_block]
set swapped {}
foreach swap $::env(ECO_SWAPS) {
  lassign [split $swap :] name cell
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swap $swap: no such instance or cell"
  }
  set touched_now [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "ECO swap $swap: the cell does not fit the footprint"
  }
  $inst setDoNotTouch $touched_now
  lappend swapped $inst
}

if {[llength $swapped] > 0} {
  puts $report "swapped: [join $::env(ECO_SWAPS) {, }]"
}

# REPAIR
# Only when a check fails or a cell was swapped: a clean database goes on unchanged.
if {$setup_before < 0 || $hold_before < 0 || [llength $swapped] > 0} {
  # Standing cells are locked, so that only new and resized ones move.
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing [$inst getName]
      $inst setPlacementStatus LOCKED
    }
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach inst $swapped {
    dict set cells_before [$inst getName] {}
  }

  global_route -start_incremental
  repair_timing -setup_margin 0.02 -hold_margin 0.02
  detailed_placement
  foreach name $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets with a new, resized or moved cell on them, and nets whose pins
  # changed, lose their wires and are routed again.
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
  set touched [dict size $dirty]
  global_route -end_incremental
  if {$touched == 0} {
    # What fails is out of repair's reach (dont_touch launch paths, for one):
    # the routed database stays as it was.
    puts $report "repair changed no cell: nothing rerouted"
    close $report
    exit 0
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  detailed_route -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt -verbose 0
  puts $report "rerouted nets: $touched"

  extract
  puts $report [format "after: setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
} else {
  puts $report "no repair needed"
}
close $report
write_db $::env(ECO_DB)
