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
# Back from each port through its output buffer and XOR to the launching flops.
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

# LEAF NET
# Every launch flop goes on one leaf net behind a buffer of its own. The tree
# builder balances the time behind the buffer and leaves its net as it is.
set tx_leaf_cell sky130_fd_sc_hd__clkbuf_4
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
    # moved into the cluster.
    set inverter [$driver getInst]
    set inverted_net [new_net tx_launch_clk_n]
    $clock_pin disconnect
    $clock_pin connect $inverted_net
    if {[lsearch $tx_old_clock_cells $inverter] < 0} {
      set copy [new_cell [[$inverter getMaster] getName] tx_launch_clk_inv 0 0]
      [input_iterm $copy] connect $tx_leaf_net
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
# One column per port, from the pin inward: output buffer, XOR, flops.
lassign [inward [lindex $tx_ports 0]] tx_in_x tx_in_y
set tx_cells {}
set along_values {}
foreach column $tx_columns {
  lassign $column bterm gates flops
  lassign [bterm_center $bterm] x y
  set along [expr {$tx_in_x == 0 ? $x : $y}]
  lappend along_values $along
  set depth [dbu 3]
  foreach inst [concat $gates $flops] {
    if {[lsearch $tx_cells $inst] >= 0} {
      continue
    }
    if {$tx_in_x == 0} {
      move_cell $inst $along [expr {$y + $tx_in_y * $depth}]
    } else {
      move_cell $inst [expr {$x + $tx_in_x * $depth}] $along
    }
    lappend tx_cells $inst
    set depth [expr {$depth + [dbu 12]}]
  }
}
set tx_mid [expr {([tcl::mathfunc::min {*}$along_values] + [tcl::mathfunc::max {*}$along_values]) / 2}]
lassign [bterm_center [lindex $tx_ports 0]] x y
if {$tx_in_x == 0} {
  set tx_leaf_point [list $tx_mid [expr {$y + $tx_in_y * [dbu 40]}]]
} else {
  set tx_leaf_point [list [expr {$x + $tx_in_x * [dbu 40]}] $tx_mid]
}
move_cell $tx_leaf {*}$tx_leaf_point
lappend tx_cells $tx_leaf
if {[info exists ::tx_inverter]} {
  lassign $tx_leaf_point x y
  move_cell $::tx_inverter [expr {$x + [dbu 6]}] $y
  lappend tx_cells $::tx_inverter
}
set ::tx_launch_cells $tx_cells
puts "tx cluster: [llength $tx_launch_flops] launch flops, [llength $tx_cells] cells placed"
