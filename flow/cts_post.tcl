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
# The pins were kept off the tree builder and are hung on the register tree
# here, each aimed at the registers' median arrival.
source [file join [file dirname [info script]] cts_common.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set register_latencies {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  lappend register_latencies [get_property $pin arrival_max_rise]
}
set register_latencies [lsort -real $register_latencies]
set median [lindex $register_latencies [expr {[llength $register_latencies] / 2}]]

proc driver_arrival {net} {
  set driver [net_driver $net]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

proc sram_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Each pin gets a clkbuf_8 of its own, placed at the driver of a register tree
# net and wired out to the pin, which lies across its macro from the logic. The
# net is the one whose arrival, with about 0.25 ns for the buffer and 0.2 ns a
# mm for its wire, comes nearest the median. A pin that then trails by more
# than 0.1 ns takes its buffer one level up the tree.
proc hang_estimate {arrival distance} {
  return [expr {$arrival + 0.25 + 0.2 * [um $distance] / 1000.0}]
}

if {[info exists ::sram_clock_pins]} {
  set tree_nets {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_*_core_clk_tap" [$inst getName]]} {
      set out [output_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend tree_nets [list [$out getNet] [driver_arrival [$out getNet]] [inst_center $inst]]
      }
    }
  }
  set hung {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [iterm_center $iterm] x y
    set best ""
    set best_score 1e9
    foreach tree_net $tree_nets {
      lassign $tree_net net arrival center
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      set score [expr {abs([hang_estimate $arrival $distance] - $median) + 0.1 * [um $distance] / 1000.0}]
      if {$score < $best_score} {
        set best [list $net $center]
        set best_score $score
      }
    }
    if {$best eq ""} {
      error "no register tree net for SRAM clock pin $inst_name/$pin_name"
    }
    lassign $best net center
    regsub -all {[^A-Za-z0-9_]+} "$inst_name/$pin_name" _ base
    set buffer [new_cell sky130_fd_sc_hd__clkbuf_8 ${base}_buf {*}$center]
    move_cell $buffer {*}$center
    set pin_net [new_net ${base}_clock]
    [input_iterm $buffer] connect $net
    [output_iterm $buffer] connect $pin_net
    $iterm connect $pin_net
    $buffer setDoNotTouch 1
    lappend hung [list $iterm $buffer]
    puts "SRAM clock pin $inst_name/$pin_name hung on [$net getName]"
  }
  detailed_placement
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry iterm buffer
    set arrival [sram_pin_arrival $iterm]
    if {$arrival > $median + 0.1} {
      set driver [net_driver [[input_iterm $buffer] getNet]]
      set upper [input_iterm [$driver getInst]]
      if {[string match "clkbuf_*_core_clk_tap" [[$driver getInst] getName]] && $upper ne "" && [$upper getNet] ne "NULL"} {
        $buffer setDoNotTouch 0
        [input_iterm $buffer] disconnect
        [input_iterm $buffer] connect [$upper getNet]
        $buffer setDoNotTouch 1
        puts [format "SRAM clock pin %s trailed the registers by %.3f ns: buffer fed one level up" \
          "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$arrival - $median}]]
      }
    }
  }
  estimate_parasitics -placement
}

# A late pin moves up its chain of buffers to the net whose arrival is nearest
# the median; an early pin gets one delay buffer in front of it. A pin on its
# own buffer stops at that buffer.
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

set moved 0
set delayed 0
foreach iterm $sram_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [sram_pin_arrival $iterm]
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
  } elseif {$arrival < $median - 0.15} {
    regsub -all {[^A-Za-z0-9_]+} $name _ base
    lassign [iterm_center $iterm] x y
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list [get_pins $name]] \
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
