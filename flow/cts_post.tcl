# TIE CELLS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# BRANCH TREE CELLS
if {[info exists ::branch_tree_cells]} {
  foreach name $::branch_tree_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
}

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

# SRAM CLOCK PINS
# The tree builder brings the SRAMs' clock pins in earlier than the registers
# around them (0.25 ns at the slow corner on the first layouts), which alone
# broke the skew target. A pin that leads the registers' median by more than
# a buffer's worth gets one delay buffer in front of it.
source [file join [file dirname [info script]] cts_common.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin_name {clk0 clk1} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sram_pins $iterm
      }
    }
  }
}
set register_latencies {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  lappend register_latencies [get_property $pin arrival_max_rise]
}
set register_latencies [lsort -real $register_latencies]
set median [lindex $register_latencies [expr {[llength $register_latencies] / 2}]]
set trimmed 0
foreach iterm $sram_pins {
  set inst_name [[$iterm getInst] getName]
  set pin [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
  set lead [expr {$median - [get_property $pin arrival_max_rise]}]
  if {$lead > 0.12} {
    regsub -all {[^A-Za-z0-9_]+} "${inst_name}_[[$iterm getMTerm] getName]" _ base
    lassign [iterm_center $iterm] x y
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list $pin] \
      -location [list [um $x] [um $y]] -buffer_name ${base}_delay -net_name ${base}_delayed]
    [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
    incr trimmed
    puts [format "SRAM clock pin %s/%s led the registers by %.3f ns" $inst_name [[$iterm getMTerm] getName] $lead]
  }
}
puts "SRAM clock pins with a delay buffer: $trimmed of [llength $sram_pins]"
detailed_placement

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
