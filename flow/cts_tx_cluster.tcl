source [file join [file dirname [info script]] cts_common.tcl]

set block [ord::get_db_block]
set tx_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# TX PORTS
set tx_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^tx_(data\[\d+\]|frame|fclk)$} [$bterm getName]]} {
    lappend tx_ports $bterm
  }
}
if {[llength $tx_ports] != 14} {
  error "expected 14 request-port outputs, found [llength $tx_ports]"
}

# LAUNCH PATHS
# Placement repair may have put buffers, inverter pairs or other sizes on the
# launch paths. Each path is taken back to flop, XOR and pin, every XOR and
# flop to one cell, as the launch cells were written, so that the lanes and
# tx_fclk leave alike.
set tx_xor_cell sky130_fd_sc_hd__xor2_2
set tx_flop_cell sky130_fd_sc_hd__sdfrtp_1

proc chain_source {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[input_iterm $inst] getNet]
    } elseif {[is_inverter $inst]} {
      set net [[input_iterm $inst] getNet]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
}

proc remove_dead {inst} {
  set out [output_iterm $inst]
  set net [$out getNet]
  if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
    return
  }
  set input_net [[input_iterm $inst] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  if {$input_net ne "NULL"} {
    set driver [net_driver $input_net]
    if {$driver ne "" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
      remove_dead [$driver getInst]
    }
  }
}

proc rewire {sink net source_net} {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $source_net
  set driver [net_driver $old]
  if {$driver ne "" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
    remove_dead [$driver getInst]
  }
}

set tx_removed [llength [$block getInsts]]
foreach bterm $tx_ports {
  lassign [chain_source [$bterm getNet]] xor_out inversions
  if {$xor_out eq "" || ![string match "*xor2*" [[[$xor_out getInst] getMaster] getName]] || $inversions % 2} {
    error "request port [$bterm getName] is not driven by its launch XOR"
  }
  set xor [$xor_out getInst]
  if {[$bterm getNet] ne [$xor_out getNet]} {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect [$xor_out getNet]
    set driver [net_driver $old]
    if {$driver ne ""} {
      remove_dead [$driver getInst]
    }
  }
  foreach input [$xor getITerms] {
    if {![$input isInputSignal] || [$input getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [chain_source [$input getNet]] source inversions
    if {$source eq "" || $inversions % 2} {
      error "launch XOR [$xor getName] input [[$input getMTerm] getName] has no even path from its source"
    }
    if {[$source getNet] ne [$input getNet]} {
      rewire $input [$input getNet] [$source getNet]
    }
  }
  $xor swapMaster [[ord::get_db] findMaster $tx_xor_cell]
}
set tx_removed [expr {$tx_removed - [llength [$block getInsts]]}]

# PORT BUFFERS
# Every request port is driven by a buffer of one kind, as sign-off asks of a
# port that switches. tx_fclk has one small buffer more between its XOR and
# its port buffer, which makes it trail the lanes by a buffer's delay and
# scales with the corner as the launch path does; without it tx_fclk rose
# 0.14 ns early against half a period after the lanes at the slow corner.
set tx_port_cell sky130_fd_sc_hd__buf_2
set tx_port_buffers {}
foreach bterm $tx_ports {
  set xor_net [$bterm getNet]
  set xor [[net_driver $xor_net] getInst]
  regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _ base
  set pin_net [new_net "${base}_pin"]
  set port_buffer [new_cell $tx_port_cell "${base}_port_buf" {*}[inst_center $xor]]
  $bterm disconnect
  $bterm connect $pin_net
  [output_iterm $port_buffer] connect $pin_net
  if {[$bterm getName] eq "tx_fclk"} {
    set delay [new_cell sky130_fd_sc_hd__clkbuf_1 tx_fclk_delay {*}[inst_center $xor]]
    set delayed_net [new_net tx_fclk_delayed]
    [input_iterm $delay] connect $xor_net
    [output_iterm $delay] connect $delayed_net
    [input_iterm $port_buffer] connect $delayed_net
    set fclk_net $delayed_net
  } else {
    [input_iterm $port_buffer] connect $xor_net
  }
  lappend tx_port_buffers $port_buffer
}

# LAUNCH CELLS
proc launch_cone {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  set cells [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[launch_cone [$iterm getNet]]
    }
  }
  return $cells
}

set tx_launch_flops {}
set tx_gates {}
set tx_columns {}
foreach bterm $tx_ports {
  set cone [launch_cone [$bterm getNet]]
  set flops {}
  set gates {}
  foreach inst $cone {
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    } elseif {![string match "*conb*" [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $flops] == 0 || [llength $gates] > 4} {
    error "request port [$bterm getName] has no plain launch path ([llength $flops] flops, [llength $gates] gates)"
  }
  lappend tx_launch_flops {*}$flops
  lappend tx_gates {*}$gates
  lappend tx_columns [list $bterm $gates $flops]
}
set tx_launch_flops [lsort -unique $tx_launch_flops]
foreach flop $tx_launch_flops {
  $flop swapMaster [[ord::get_db] findMaster $tx_flop_cell]
}

# EQUAL LOADS
# Each launch flop drives its XOR and one buffer beside it, which takes every
# other load (scan chain, toggle feedback). The flops are moved to the pins,
# so those loads lie far away and would slow the launch edge.
set tx_fanout_cell sky130_fd_sc_hd__buf_2
set tx_xors [lmap column $tx_columns {lindex $column 1}]
set tx_fanout_cells {}
set tx_launch_nets {}
foreach flop $tx_launch_flops {
  set q_net [[$flop findITerm Q] getNet]
  set others {}
  foreach iterm [net_loads $q_net] {
    if {[$iterm getInst] ni [concat {*}$tx_xors]} {
      lappend others $iterm
    }
  }
  set fanout_net [new_net "[$flop getName]_fanout"]
  set fanout [new_cell $tx_fanout_cell "[$flop getName]_fanout_buf" 0 0]
  [input_iterm $fanout] connect $q_net
  [output_iterm $fanout] connect $fanout_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $fanout_net
  }
  lappend tx_fanout_cells [list $flop $fanout]
  lappend tx_launch_nets $q_net
}
foreach bterm $tx_ports {
  lappend tx_launch_nets [$bterm getNet]
  set buffer [[net_driver [$bterm getNet]] getInst]
  lappend tx_launch_nets [[input_iterm $buffer] getNet]
}
lappend tx_launch_nets $fclk_net

# LEAF NET
# Every launch flop goes on one leaf net behind a buffer of its own. The tree
# builder balances the time behind the buffer and leaves its net as it is.
set tx_leaf_cell sky130_fd_sc_hd__clkbuf_8
set tx_leaf_net [new_net tx_launch_clk]
set tx_leaf [new_cell $tx_leaf_cell tx_launch_leaf 0 0]
[input_iterm $tx_leaf] connect [[$block findBTerm core_clk] getNet]
[output_iterm $tx_leaf] connect $tx_leaf_net
set tx_old_clock_cells {}
foreach flop $tx_launch_flops {
  set clock_pin [clock_iterm $flop]
  set clock_net [$clock_pin getNet]
  set driver [net_driver $clock_net]
  if {$driver ne "" && [is_inverter [$driver getInst]]} {
    # A falling-edge toggle built as an inverted clock keeps its inverter,
    # moved into the cluster. It hangs beside the leaf buffer, not behind it,
    # so that the tree builder brings its output to the flops as early as the
    # leaf's, and tx_fclk rises half a period after the lanes switch.
    set inverter [$driver getInst]
    set inverted_net [new_net tx_launch_clk_n]
    $clock_pin disconnect
    $clock_pin connect $inverted_net
    if {[lsearch $tx_old_clock_cells $inverter] < 0} {
      set copy [new_cell [[$inverter getMaster] getName] tx_launch_clk_inv 0 0]
      [input_iterm $copy] connect [[$block findBTerm core_clk] getNet]
      [output_iterm $copy] connect $inverted_net
      lappend tx_old_clock_cells $inverter
      set ::tx_inverter $copy
    }
  } else {
    $clock_pin disconnect
    $clock_pin connect $tx_leaf_net
  }
}
foreach inverter $tx_old_clock_cells {
  set out_net [[output_iterm $inverter] getNet]
  if {[llength [net_loads $out_net]] == 0} {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $out_net
  }
}

# PLACEMENT
# One row per port, from the pin inward: XOR, then each flop with its fanout
# buffer, every cell beside the last.
lassign [inward [lindex $tx_ports 0]] tx_in_x tx_in_y
set tx_cells {}
set along_values {}
set fanout_of [dict create]
foreach pair $tx_fanout_cells {
  dict set fanout_of [lindex $pair 0] [lindex $pair 1]
}
foreach column $tx_columns {
  lassign $column bterm gates flops
  lassign [bterm_center $bterm] x y
  set along [expr {$tx_in_x == 0 ? $x : $y}]
  lappend along_values $along
  set row_cells {}
  foreach inst [concat $gates $flops] {
    if {$inst ni $tx_cells && $inst ni $row_cells} {
      lappend row_cells $inst
      if {[dict exists $fanout_of $inst]} {
        lappend row_cells [dict get $fanout_of $inst]
      }
    }
  }
  set depth [dbu 1]
  foreach inst $row_cells {
    set master [$inst getMaster]
    set size [expr {$tx_in_x == 0 ? [$master getHeight] : [$master getWidth]}]
    set near [expr {($tx_in_x == 0 ? $y : $x) + ($tx_in_x + $tx_in_y) * $depth}]
    set far [expr {$near + ($tx_in_x + $tx_in_y) * $size}]
    set low [expr {min($near, $far)}]
    if {$tx_in_x == 0} {
      $inst setLocation [expr {int($along - [$master getWidth] / 2)}] [expr {int($low)}]
    } else {
      $inst setLocation [expr {int($low)}] [expr {int($along - [$master getHeight] / 2)}]
    }
    $inst setPlacementStatus PLACED
    lappend tx_cells $inst
    set depth [expr {$depth + $size + [dbu 1]}]
  }
}
set tx_mid [expr {([tcl::mathfunc::min {*}$along_values] + [tcl::mathfunc::max {*}$along_values]) / 2}]
lassign [bterm_center [lindex $tx_ports 0]] x y
if {$tx_in_x == 0} {
  set tx_leaf_point [list $tx_mid [expr {$y + $tx_in_y * [dbu 50]}]]
} else {
  set tx_leaf_point [list [expr {$x + $tx_in_x * [dbu 50]}] $tx_mid]
}
move_cell $tx_leaf {*}$tx_leaf_point
lappend tx_cells $tx_leaf
if {[info exists ::tx_inverter]} {
  lassign $tx_leaf_point x y
  move_cell $::tx_inverter [expr {$x + [dbu 6]}] $y
  lappend tx_cells $::tx_inverter
}
# EXCLUSIVE REGION
# Legalizing moves other cells out of the cluster's rows, not the cluster away
# from its pins.
set tx_lo [expr {[tcl::mathfunc::min {*}$along_values] - [dbu 6]}]
set tx_hi [expr {[tcl::mathfunc::max {*}$along_values] + [dbu 6]}]
set tx_depth [dbu 60]
lassign [bterm_center [lindex $tx_ports 0]] x y
if {$tx_in_x == 0} {
  set edge $y
  set far [expr {$edge + $tx_in_y * $tx_depth}]
  set tx_box [list $tx_lo [expr {min($edge, $far)}] $tx_hi [expr {max($edge, $far)}]]
} else {
  set edge $x
  set far [expr {$edge + $tx_in_x * $tx_depth}]
  set tx_box [list [expr {min($edge, $far)}] $tx_lo [expr {max($edge, $far)}] $tx_hi]
}
set tx_region [odb::dbRegion_create $block tx_cluster]
$tx_region setRegionType EXCLUSIVE
odb::dbBox_create $tx_region {*}$tx_box
foreach inst $tx_cells {
  $tx_region addInst $inst
}

# Repair keeps off these nets: hold buffers there would move a lane against
# tx_fclk.
foreach net $tx_launch_nets {
  $net setDoNotTouch 1
}
set ::tx_launch_cells $tx_cells
puts "tx cluster: [llength $tx_launch_flops] launch flops, [llength $tx_cells] cells placed, $tx_removed repair cells taken off the launch paths"
