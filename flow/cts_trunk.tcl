source [file join [file dirname [info script]] cts_common.tcl]

set block [ord::get_db_block]
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 1400

# TAP NETS
# The tap and every net behind a clock gate, inverter or buffer below it; the
# builder grows a tree on each listed net only.
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match "*lclkp*" [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    set out [output_iterm $inst]
    if {$out ne "" && [$out getNet] ne "NULL"} {
      lappend nets {*}[clock_nets_below [$out getNet]]
    }
  }
  return $nets
}

# TAP POINT
# The centroid of the core_clk sinks, where the tree builder puts its own
# root. The banks' centroid lay 240 um east of it, so the trunk ran past the
# root and the tree came back.
set sum_x 0
set sum_y 0
set count 0
foreach net [clock_nets_below [[$block findBTerm core_clk] getNet]] {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match "*lclkp*" [$master getName]])} {
      lassign [inst_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
if {$count == 0} {
  error "no core_clk sink found for the clock tap"
}
lassign [clear_of_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}] 20] tap_x tap_y
puts "trunk: tap at the centroid of $count core_clk sinks"

# TRUNK
# A buffer at the pin, then straight in and across to the tap, with a repeater
# only where a leg is longer than trunk_step.
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
lassign [bterm_center $clock_port] pin_x pin_y
lassign [inward $clock_port] in_x in_y
set head_x [expr {$pin_x + $in_x * [dbu 8]}]
set head_y [expr {$pin_y + $in_y * [dbu 8]}]
if {$in_x == 0} {
  set corner [list $head_x $tap_y]
} else {
  set corner [list $tap_x $head_y]
}
set legs [list [list $head_x $head_y] $corner [list $tap_x $tap_y]]
set points [list [list $head_x $head_y]]
set step [dbu $trunk_step]
for {set leg 0} {$leg < 2} {incr leg} {
  lassign [lindex $legs $leg] x0 y0
  lassign [lindex $legs [expr {$leg + 1}]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {int(ceil(double($length) / $step)) - 1}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set share [expr {double($k) / ($repeaters + 1)}]
    lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
  }
}
lappend points [list $tap_x $tap_y]

# Built from the tap back to the pin: each new buffer takes the loads of the
# root net, which are the whole tree at first and then the buffer after it.
set trunk_cells {}
set stage [llength $points]
foreach point [lreverse $points] {
  lassign [clear_of_macros {*}$point] x y
  set name [expr {$stage == [llength $points] ? "core_clk_tap_buf" : "core_clk_trunk_buf_$stage"}]
  set net_name [expr {$stage == [llength $points] ? "core_clk_tap" : "core_clk_trunk_$stage"}]
  set net [new_net $net_name]
  foreach iterm [net_loads $root_net] {
    $iterm disconnect
    $iterm connect $net
  }
  set cell [expr {$stage == [llength $points] ? $::env(CORE_CLK_TAP_CELL) : $stage == 1 ? $::env(CORE_CLK_HEAD_CELL) : $trunk_buffer}]
  set inst [new_cell $cell $name $x $y]
  [input_iterm $inst] connect $root_net
  [output_iterm $inst] connect $net
  lappend trunk_cells $inst
  incr stage -1
}
set tap_net [[output_iterm [$block findInst core_clk_tap_buf]] getNet]
puts "trunk: [llength $trunk_cells] buffers from ([um $pin_x], [um $pin_y]) to ([um $tap_x], [um $tap_y]), tap net [$tap_net getName]"

set ::core_clk_tap_nets [clock_nets_below $tap_net]
set ::core_clk_trunk_cells $trunk_cells
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

# TRUNK WIRES
# Double width and spacing halve the resistance of the long trunk wires, which
# set the slew at the tap buffer.
if {[[ord::get_db_block] findNonDefaultRule core_clk_trunk] eq "NULL"} {
  create_ndr -name core_clk_trunk -width *2 -spacing *2
}
foreach inst $trunk_cells {
  set net [[output_iterm $inst] getNet]
  if {[$net getName] ne [$tap_net getName]} {
    assign_ndr -ndr core_clk_trunk -net [$net getName]
  }
}
assign_ndr -ndr core_clk_trunk -net [$root_net getName]
