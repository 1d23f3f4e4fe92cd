read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set place_dir $::env(PLACE_DIR)
read_db $place_dir/rrs.odb
write_def $place_dir/rrs.def
write_verilog $place_dir/rrs.v

set checks [open $place_dir/checks.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Functional mode at the slow corner, as sign-off times it, with the scan enable held low.
read_sdc constraints/rrs_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "== check_setup"
check_setup -verbose
puts "== end check_setup"

# PLACEMENT
set violations [check_placement -verbose]
puts $checks "placement_violations [expr {$violations eq "" ? 0 : $violations}]"

# MACROS
# Each SRAM is fixed inside the core, on the manufacturing grid, in R0, MX, MY or R180, and
# overlaps no other SRAM.
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
    puts $checks "illegal_macro $name not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts $checks "illegal_macro $name orientation [$inst getOrient]"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $checks "illegal_macro $name outside the core"
    incr illegal
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    puts $checks "illegal_macro $name off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts $checks "illegal_macro $name overlaps [$other getName]"
      incr illegal
    }
  }
  lappend macros $inst
}
puts $checks "macros [llength $macros]"
puts $checks "illegal_macros $illegal"

# SUPPLIES
# Every supply pin is on a net, and each supply net is one connected grid.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $checks "unconnected_supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supply
    }
  }
}
puts $checks "unconnected_supply_pins $open_supply"
puts "== check_power_grid"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "== end check_power_grid"
close $checks

# TIMING
# Before the tree the clocks are ideal, so tx_fclk has none of the launch delay that its lanes have;
# the request window is judged once the tree is built and is listed apart here.
set timing [open $place_dir/timing.txt w]
foreach group {core_clk rx_fclk ring_clk tx_fclk} {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    puts $timing [format "%-9s worst setup slack %8.3f ns" $group [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
set worst {}
foreach group {core_clk rx_fclk ring_clk} {
  foreach path [find_timing_paths -path_group $group -path_delay max -group_path_count 1] {
    lappend worst [sta::time_sta_ui [$path slack]]
  }
}
puts $timing [format "worst setup slack without tx_fclk %.3f ns" [tcl::mathfunc::min {*}$worst]]
puts $timing ""
close $timing
foreach group {core_clk rx_fclk ring_clk} {
  report_checks -path_group $group -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $place_dir/timing.txt
}
report_checks -path_group tx_fclk -path_delay min_max -group_path_count 2 -digits 3 >> $place_dir/timing.txt

# STATIC DROP
# A first estimate: the cells at the slow corner with default activity, 3 mW for each SRAM, and
# the grid fed over all its met5 straps, which are the block's supply pins.
report_power > $place_dir/power.txt
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
set_pdnsim_net_voltage -net VDD -voltage 1.60
set_pdnsim_net_voltage -net VSS -voltage 0.0
puts "== static drop"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL
}
puts "== end static drop"
