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

# LAUNCH CELLS
# The launch wrapper names every cell of the port: per lane a flop and a port
# buffer, and for tx_fclk an inverter, a clock gate, a delay cell, a stage
# buffer and a port buffer.
set ::tx_prefix u_req_tx.launch.
proc launch_cell {name} {
  set inst [[ord::get_db_block] findInst "$::tx_prefix$name"]
  if {$inst eq "NULL"} {
    error "no request launch cell $::tx_prefix$name"
  }
  return $inst
}

set tx_columns {}
foreach bterm $tx_ports {
  set name [$bterm getName]
  if {$name eq "tx_fclk"} {
    set cells [lmap cell {fclk_port fclk_stage fclk_delay fclk_gate fclk_invert} {launch_cell $cell}]
  } elseif {$name eq "tx_frame"} {
    set cells [lmap cell {frame_port frame_flop} {launch_cell $cell}]
  } else {
    regexp {\[(\d+)\]} $name -> lane
    set cells [lmap cell [list "lane\[$lane\].port" "lane\[$lane\].flop"] {launch_cell $cell}]
  }
  lappend tx_columns [list $bterm $cells]
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
}

# LAUNCH PATHS
# Placement repair may have put buffers or inverter pairs between the cells
# of a column or before its pin. They are taken off, so that every column is
# its own cells alone from the clock leaf to the pin.
proc chain_source {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    if {[string first $::tx_prefix [$inst getName]] == 0} {
      return [list $driver $inversions]
    }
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
    if {$driver ne "" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])
        && [string first $::tx_prefix [[$driver getInst] getName]] != 0} {
      remove_dead [$driver getInst]
    }
  }
}

proc take_source {sink expected} {
  lassign [chain_source [$sink getNet]] source inversions
  if {$source eq "" || $inversions % 2 || [$source getInst] ne $expected} {
    error "request launch path into [[$sink getInst] getName] does not start at [$expected getName]"
  }
  if {[$source getNet] ne [$sink getNet]} {
    set old [$sink getNet]
    $sink disconnect
    $sink connect [$source getNet]
    set driver [net_driver $old]
    if {$driver ne ""} {
      remove_dead [$driver getInst]
    }
  }
}

set tx_removed [llength [$block getInsts]]
foreach column $tx_columns {
  lassign $column bterm cells
  set port_buffer [lindex $cells 0]
  lassign [chain_source [$bterm getNet]] driver inversions
  if {$driver eq "" || $inversions % 2 || [$driver getInst] ne $port_buffer} {
    error "request port [$bterm getName] is not driven by [$port_buffer getName]"
  }
  if {[$bterm getNet] ne [$driver getNet]} {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect [$driver getNet]
    set old_driver [net_driver $old]
    if {$old_driver ne ""} {
      remove_dead [$old_driver getInst]
    }
  }
  for {set k 0} {$k < [llength $cells] - 1} {incr k} {
    set sink_cell [lindex $cells $k]
    set sink [input_iterm $sink_cell]
    if {[string match "*lclkp*" [[$sink_cell getMaster] getName]]} {
      set sink [$sink_cell findITerm CLK]
    }
    take_source $sink [lindex $cells [expr {$k + 1}]]
  }
}
set tx_removed [expr {$tx_removed - [llength [$block getInsts]]}]

# Repair may also have resized the flops. They go back to one scan flop cell.
set tx_flop_cell sky130_fd_sc_hd__sdfrtp_1
set tx_launch_flops {}
foreach column $tx_columns {
  set last [lindex $column 1 end]
  if {[regexp {__s?df} [[$last getMaster] getName]]} {
    $last swapMaster [[ord::get_db] findMaster $tx_flop_cell]
    lappend tx_launch_flops $last
  }
}
set tx_fclk_invert [launch_cell fclk_invert]

# EQUAL LOADS
# Each launch flop drives its port buffer and one buffer beside it, which
# takes every other load (the scan chain). The flops sit at the pins, so
# those loads lie far away and would slow the launch edge.
set tx_fanout_cell sky130_fd_sc_hd__buf_1
set fanout_of [dict create]
set tx_launch_nets {}
foreach column $tx_columns {
  lassign $column bterm cells
  lappend tx_launch_nets [$bterm getNet]
  foreach inst [lrange $cells 1 end] {
    lappend tx_launch_nets [[output_iterm $inst] getNet]
  }
  set flop [lindex $cells end]
  if {![regexp {__s?df} [[$flop getMaster] getName]]} {
    continue
  }
  set q_net [[$flop findITerm Q] getNet]
  set others {}
  foreach iterm [net_loads $q_net] {
    if {[$iterm getInst] ne [lindex $cells 0]} {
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
  dict set fanout_of $flop $fanout
}

# LEAF NET
# The launch flops and the tx_fclk inverter share one leaf net behind a buffer
# of their own, so that sign-off credits the whole path above it to both the
# lanes and tx_fclk. The branch that feeds the buffer is built once the trunk
# stands.
set tx_leaf_cell sky130_fd_sc_hd__clkbuf_8
set tx_leaf_net [new_net tx_launch_clk]
set tx_leaf [new_cell $tx_leaf_cell tx_launch_leaf 0 0]
set core_clock_net [[$block findBTerm core_clk] getNet]
[output_iterm $tx_leaf] connect $tx_leaf_net
set tx_leaf_sinks [concat [lmap flop $tx_launch_flops {clock_iterm $flop}] [list [$tx_fclk_invert findITerm A]]]
foreach sink $tx_leaf_sinks {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $tx_leaf_net
  if {$old ne "NULL" && $old ne $core_clock_net} {
    set driver [net_driver $old]
    if {$driver ne "" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
      remove_dead [$driver getInst]
    }
  }
}
lappend tx_launch_nets $tx_leaf_net

# PLACEMENT
# One row per port from the pin inward, every cell beside the last: port
# buffer, then the flop with its fanout buffer, or the tx_fclk stage, delay,
# gate and inverter.
lassign [inward [lindex $tx_ports 0]] tx_in_x tx_in_y
set tx_cells {}
set along_values {}
foreach column $tx_columns {
  lassign $column bterm cells
  lassign [bterm_center $bterm] x y
  set along [expr {$tx_in_x == 0 ? $x : $y}]
  lappend along_values $along
  set row_cells {}
  foreach inst $cells {
    lappend row_cells $inst
    if {[dict exists $fanout_of $inst]} {
      lappend row_cells [dict get $fanout_of $inst]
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
puts "tx cluster: [llength $tx_launch_flops] launch flops and the tx_fclk inverter on one leaf, [llength $tx_cells] cells placed, $tx_removed repair cells taken off the launch paths"
