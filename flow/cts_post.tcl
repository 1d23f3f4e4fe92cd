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

# TX LAUNCH BRANCH
# The branch's head joins the tap buffer's output now that the tree below the
# tap is built.
set tap_buffer [[ord::get_db_block] findInst core_clk_tap_buf]
set branch_head [[ord::get_db_block] findInst tx_branch_head]
if {$tap_buffer eq "NULL" || $branch_head eq "NULL"} {
  error "no core_clk_tap_buf or tx_branch_head to join"
}
$branch_head setDoNotTouch 0
foreach iterm [$branch_head getITerms] {
  if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
    foreach out [$tap_buffer getITerms] {
      if {[$out isOutputSignal] && [$out getSigType] eq "SIGNAL"} {
        $iterm connect [$out getNet]
        puts "tx branch: head joined to [[$out getNet] getName]"
      }
    }
  }
}
$branch_head setDoNotTouch 1

# TX LAUNCH DELAY AND TRIM
# The tree builder's result moves by up to 0.3 ns with any change of the
# cells around it, the launch branch's included, so the branch is placed in
# full before the tree and its delay and trim set once the tree stands.
# On rrs's tree the launch flops came 0.7 ns after the registers' median with
# the three delay stages, so TX_BRANCH_REMOVED takes the first two out there
# and the head drives the last, a clkbuf_2. The trunk, tap buffer and branch
# head slowed the rising edge by 0.15 ns more than the falling one at ss, so
# the four trim cells become buf_4, whose falling edge is the slower one by
# 0.05 ns as a buf_8's is, but 0.04 ns later. TX_BRANCH_TRIM_CELLS gives
# each level its own four.
source [file join [file dirname [info script]] cts_common.tcl]
set block [ord::get_db_block]
set branch_net [$block findNet tx_branch_clk]
if {$branch_net eq "NULL"} {
  error "no tx branch to set"
}
set delays {}
foreach name $::env(TX_BRANCH_REMOVED) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no $name to take out"
  }
  lappend delays $inst
}
set first_kept "NULL"
foreach name {tx_branch_delay_0 tx_branch_delay_1 tx_branch_delay_2} {
  if {$name ni $::env(TX_BRANCH_REMOVED)} {
    set first_kept [$block findInst $name]
    break
  }
}
if {$first_kept eq "NULL"} {
  error "no delay stage of the tx branch is kept"
}
if {[llength $delays] > 0} {
  set kept_input [input_iterm $first_kept]
  set stale_nets [list [$kept_input getNet]]
  foreach inst $delays {
    lappend stale_nets [[output_iterm $inst] getNet]
  }
  foreach net [concat [list $branch_net] $stale_nets] {
    $net setDoNotTouch 0
  }
  foreach inst [concat $delays [list $first_kept]] {
    $inst setDoNotTouch 0
  }
  foreach inst $delays {
    odb::dbInst_destroy $inst
  }
  $kept_input disconnect
  foreach net [lsort -unique $stale_nets] {
    odb::dbNet_destroy $net
  }
  $kept_input connect $branch_net
  $branch_net setDoNotTouch 1
  $first_kept setDoNotTouch 1
}
puts "tx branch: [llength $delays] delay stages taken out, the first kept is [$first_kept getName]"
foreach name {tx_branch_trim_0 tx_branch_trim_1 tx_branch_trim_2 tx_branch_trim_3} cell $::env(TX_BRANCH_TRIM_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $cell eq ""} {
    error "no $name, or no cell to size it to"
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $inst setDoNotTouch 1
}

# TX LAUNCH FLOPS
# Kept at their cell and place, so that the lanes and tx_fclk leave alike.
foreach name {tx_launch_clk} {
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
# The tree builder brings the SRAMs' clock pins in up to 0.3 ns away from the
# registers' median, early on some layouts and late behind chains of single
# buffers on others, and those pins then set the skew or the insertion delay.
# A late pin moves up its chain of buffers to the net whose arrival is
# nearest the median; an early pin gets one delay buffer in front of it. An
# early pin is taken from 0.1 ns, because routing moved the earliest pin of
# release 1.0.1 from under 0.15 ns to 0.28 ns ahead of the median. Every pin
# sits behind its port's gate, so the gate's clock input is what moves or
# gets the delay buffer, and the arrival is read at the SRAM pin.
source [file join [file dirname [info script]] cts_common.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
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

proc sram_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc driver_arrival {net} {
  set driver [net_driver $net]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set next [[input_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc gate_input {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || ![string match "*lclkp*" [[[$driver getInst] getMaster] getName]]} {
    error "SRAM clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no gate of its own"
  }
  return [[$driver getInst] findITerm CLK]
}

set moved 0
set delayed 0
foreach pin $sram_pins {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set arrival [sram_pin_arrival $pin]
  set iterm [gate_input $pin]
  [$iterm getInst] setDoNotTouch 0
  set gate_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$arrival > $median + 0.1} {
    set net [$iterm getNet]
    set best $net
    set best_gap [expr {abs($arrival - $median)}]
    for {set level 0} {$level < 4} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
        break
      }
      set net [[input_iterm [$driver getInst]] getNet]
      set gap [expr {abs([driver_arrival $net] - $median)}]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best ne [$iterm getNet]} {
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $best
      remove_idle_buffers $old
      incr moved
      puts [format "SRAM clock pin %s trailed the registers by %.3f ns: moved up its chain" $name [expr {$arrival - $median}]]
    }
  } elseif {$arrival < $median - 0.1} {
    regsub -all {[^A-Za-z0-9_]+} $name _ base
    lassign [iterm_center $iterm] x y
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list [get_pins $gate_pin]] \
      -location [list [um $x] [um $y]] -buffer_name ${base}_delay -net_name ${base}_delayed]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr delayed
    puts [format "SRAM clock pin %s led the registers by %.3f ns: one delay buffer" $name [expr {$median - $arrival}]]
  }
}
puts "SRAM clock pins: $moved moved up the tree, $delayed delayed, of [llength $sram_pins]"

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
