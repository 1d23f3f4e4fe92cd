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

# Each pin gets a clkbuf_16 of its own, placed at the driver of a register tree
# net and wired out to the pin, with a clkbuf_16 repeater every 1,000 um. The
# clk1 pins lie across their macros from the logic, up to 1.6 mm away, and a
# single clkbuf_8 there left 0.89 ns of slew at the pin. The net is the one whose
# arrival, with about 0.25 ns for each buffer and 0.2 ns a mm of wire, comes
# nearest the median. A pin that then trails by more than 0.1 ns takes its
# first buffer up the tree, a level at a time.
set ::hang_step [dbu 1000]

proc hang_points {x0 y0 x1 y1} {
  global hang_step
  set best {}
  set best_shift -1
  foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
    set points {}
    set shift 0
    set legs [list [list $x0 $y0] $corner [list $x1 $y1]]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $hang_step)) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$length * double($k) / ($count + 1)}]
      lassign $corner cx cy
      set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
      if {$along <= $first} {
        set share [expr {$first > 0 ? $along / $first : 0}]
        set point [list [expr {$x0 + ($cx - $x0) * $share}] [expr {$y0 + ($cy - $y0) * $share}]]
      } else {
        set rest [expr {$length - $first}]
        set share [expr {($along - $first) / $rest}]
        set point [list [expr {$cx + ($x1 - $cx) * $share}] [expr {$cy + ($y1 - $cy) * $share}]]
      }
      set point [lmap value $point {expr {round($value)}}]
      set moved [clear_of_macros {*}$point]
      set shift [expr {$shift + abs([lindex $moved 0] - [lindex $point 0]) + abs([lindex $moved 1] - [lindex $point 1])}]
      lappend points $moved
    }
    if {$best_shift < 0 || $shift < $best_shift} {
      set best $points
      set best_shift $shift
    }
  }
  return $best
}

# Nets of the register tree that may feed an SRAM buffer: two levels below the
# tap or deeper, because a long chain on the upper nets slows the whole tree,
# and behind an even number of inverters, so that the pin keeps its edge.
proc hang_allowed {net} {
  if {$net eq "NULL" || [$net getName] eq "core_clk_tap"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match "clkbuf_*_core_clk_tap" [[$driver getInst] getName]]} {
    return 0
  }
  set input [input_iterm [$driver getInst]]
  if {$input eq "" || [$input getNet] eq "NULL" || [[$input getNet] getName] eq "core_clk_tap"} {
    return 0
  }
  set inversions 0
  while {[$net getName] ne "core_clk_tap"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    incr inversions [is_inverter [$driver getInst]]
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return [expr {$inversions % 2 == 0}]
}

proc hang_estimate {arrival distance} {
  global hang_step
  set repeaters [expr {int(ceil(double($distance) / $hang_step)) - 1}]
  return [expr {$arrival + 0.25 * (1 + max(0, $repeaters)) + 0.2 * [um $distance] / 1000.0}]
}

if {[info exists ::sram_clock_pins]} {
  set tree_nets {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_*_core_clk_tap" [$inst getName]]} {
      set out [output_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL" && [hang_allowed [$out getNet]]} {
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
    set buffer [new_cell sky130_fd_sc_hd__clkbuf_16 ${base}_buf {*}$center]
    move_cell $buffer {*}$center
    [input_iterm $buffer] connect $net
    set stage $buffer
    set index 0
    foreach point [hang_points {*}$center $x $y] {
      set repeater [new_cell sky130_fd_sc_hd__clkbuf_16 ${base}_repeater_$index {*}$point]
      move_cell $repeater {*}$point
      set stage_net [new_net ${base}_stage_$index]
      [output_iterm $stage] connect $stage_net
      [input_iterm $repeater] connect $stage_net
      $stage setDoNotTouch 1
      set stage $repeater
      incr index
    }
    set pin_net [new_net ${base}_clock]
    [output_iterm $stage] connect $pin_net
    $iterm connect $pin_net
    $stage setDoNotTouch 1
    lappend hung [list $iterm $buffer]
    puts "SRAM clock pin $inst_name/$pin_name hung on [$net getName]"
  }
  detailed_placement
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set raised 0
    foreach entry $hung {
      lassign $entry iterm buffer
      set arrival [sram_pin_arrival $iterm]
      if {$arrival > $median + 0.1} {
        set driver [net_driver [[input_iterm $buffer] getNet]]
        set upper [input_iterm [$driver getInst]]
        if {$upper ne "" && [hang_allowed [$upper getNet]]} {
          $buffer setDoNotTouch 0
          [input_iterm $buffer] disconnect
          [input_iterm $buffer] connect [$upper getNet]
          $buffer setDoNotTouch 1
          incr raised
          puts [format "SRAM clock pin %s trailed the registers by %.3f ns: buffer fed one level up" \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$arrival - $median}]]
        }
      }
    }
    if {$raised == 0} {
      break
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
