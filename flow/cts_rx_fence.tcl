source [file join [file dirname [info script]] cts_common.tcl]

set block [ord::get_db_block]
# Cells of the fence. Sign-off holds the capture flops to within 0.5 ns of the
# mean clock arrival of the rx_fclk registers (1.77 ns at the slow corner on
# the layout of release 1.0.1), so the clock and every lane both take a
# dlygate4sd3 and a clkbuf_1 more; the lane's own cell then sits between the
# insertions to the rising and the falling flops at both corners. A
# dlygate4sd2 in place of the clkbuf_1 put the capture flops 0.52 ns above
# that mean.
set rx_clock_buffer sky130_fd_sc_hd__clkbuf_4
set rx_rise_cell sky130_fd_sc_hd__clkbuf_8
set rx_clock_inverter sky130_fd_sc_hd__clkinv_4
set rx_lane_buffer sky130_fd_sc_hd__clkdlybuf4s50_1
set rx_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set rx_stage_cell sky130_fd_sc_hd__clkbuf_1
set rx_row_height [[lindex [$block getRows] 0] getSite]
set rx_row_height [$rx_row_height getHeight]

# RX LANES
# The lane pins in edge order, each with the capture flops behind it.
set rx_lane_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^rx_(data\[\d+\]|frame)$} [$bterm getName]]} {
    lappend rx_lane_ports $bterm
  }
}
if {[llength $rx_lane_ports] != 13} {
  error "expected 13 busy-return lane ports, found [llength $rx_lane_ports]"
}
set rx_lane_ports [lsort -command {apply {{a b} {
  lassign [bterm_center $a] ax ay
  lassign [bterm_center $b] bx by
  expr {($ax + $ay) - ($bx + $by)}
}}} $rx_lane_ports]

proc capture_pins {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend pins $iterm
    } elseif {[is_buffer $inst]} {
      lappend pins {*}[capture_pins [[output_iterm $inst] getNet]]
    } else {
      error "busy-return lane [$net getName] reaches [$inst getName] ahead of its capture flops"
    }
  }
  return $pins
}

proc remove_lane_buffers {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out_net [[output_iterm $inst] getNet]
      remove_lane_buffers $out_net
      odb::dbInst_destroy $inst
      if {[llength [$out_net getITerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
  }
}

# RX CLOCK
set rx_clock_port [$block findBTerm rx_fclk]
set rx_clock_net [$rx_clock_port getNet]
set rx_capture_rise {}
set rx_capture_fall {}
set rx_old_inverters {}
set rx_capture_flops {}
set rx_idle_lanes {}
foreach bterm $rx_lane_ports {
  set d_pins [capture_pins [$bterm getNet]]
  if {[llength $d_pins] == 0} {
    lappend rx_idle_lanes [$bterm getName]
  } elseif {[llength $d_pins] != 2} {
    error "busy-return lane [$bterm getName] reaches [llength $d_pins] capture flops, 2 expected"
  }
  foreach d_pin $d_pins {
    set flop [$d_pin getInst]
    lappend rx_capture_flops $flop
    set clock_pin [clock_iterm $flop]
    set clock_net [$clock_pin getNet]
    if {[[$clock_pin getMTerm] getName] eq "CLK_N"} {
      lappend rx_capture_fall [list $clock_pin buffer]
    } elseif {$clock_net eq $rx_clock_net} {
      lappend rx_capture_rise $clock_pin
    } else {
      set driver [[net_driver $clock_net] getInst]
      if {![is_inverter $driver]} {
        error "capture flop [$flop getName] is clocked through [$driver getName]"
      }
      lappend rx_capture_fall [list $clock_pin inverter]
      lappend rx_old_inverters $driver
    }
  }
}
# A lane that the netlist leaves unread has no capture flops; it is told here
# and fails the lane report.
if {[llength $rx_idle_lanes] > 0} {
  puts "rx fence: no capture flops on [join $rx_idle_lanes {, }]"
}

# FENCE BOX
# The pins sit on one edge; the fence runs along it, deep enough for half fill.
lassign [inward [lindex $rx_lane_ports 0]] rx_in_x rx_in_y
set xs {}
set ys {}
foreach bterm [concat $rx_lane_ports [list $rx_clock_port]] {
  lassign [bterm_center $bterm] x y
  lappend xs $x
  lappend ys $y
}
set rx_span_lo [expr {$rx_in_x == 0 ? [tcl::mathfunc::min {*}$xs] : [tcl::mathfunc::min {*}$ys]}]
set rx_span_hi [expr {$rx_in_x == 0 ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::max {*}$ys]}]
set rx_edge [expr {$rx_in_x == 0 ? [lindex $ys 0] : [lindex $xs 0]}]
set rx_span_lo [expr {$rx_span_lo - [dbu 12]}]
set rx_span_hi [expr {$rx_span_hi + [dbu 12]}]
set rx_fence_area [dbu 4000]
set rx_depth [expr {max(8 * $rx_row_height, $rx_fence_area * [dbu 1] / ($rx_span_hi - $rx_span_lo))}]
set rx_depth [expr {int(ceil(double($rx_depth) / $rx_row_height)) * $rx_row_height}]
set rx_near [expr {$rx_edge + ($rx_in_x + $rx_in_y) * [dbu 1]}]
set rx_far [expr {$rx_edge + ($rx_in_x + $rx_in_y) * ($rx_depth + [dbu 1])}]
if {$rx_in_x == 0} {
  set rx_box [list $rx_span_lo [expr {min($rx_near, $rx_far)}] $rx_span_hi [expr {max($rx_near, $rx_far)}]]
} else {
  set rx_box [list [expr {min($rx_near, $rx_far)}] $rx_span_lo [expr {max($rx_near, $rx_far)}] $rx_span_hi]
}

set ::rx_geometry [list $rx_in_x $rx_in_y $rx_edge]

proc rx_point {along depth} {
  lassign $::rx_geometry rx_in_x rx_in_y rx_edge
  set across [expr {$rx_edge + ($rx_in_x + $rx_in_y) * $depth}]
  if {$rx_in_x == 0} {
    return [list $along $across]
  }
  return [list $across $along]
}

# CLOCK PAIR
# rx_fclk -> fence buffer at the pin -> a buffer for the rising flops and an
# inverter (or buffer, for falling-edge cells) for the falling flops.
lassign [bterm_center $rx_clock_port] pin_x pin_y
set rx_clock_along [expr {$rx_in_x == 0 ? $pin_x : $pin_y}]
set rx_mid [expr {($rx_span_lo + $rx_span_hi) / 2}]
set rx_fence_net [new_net rx_fclk_fence]
set rx_rise_net [new_net rx_fclk_rise]
set rx_fall_net [new_net rx_fclk_fall]
set rx_head [new_cell $rx_clock_buffer rx_fclk_fence_buf {*}[rx_point $rx_clock_along [expr {$rx_row_height / 2}]]]
set rx_head_net [new_net rx_fclk_fence_head]
[input_iterm $rx_head] connect $rx_clock_net
[output_iterm $rx_head] connect $rx_head_net
set rx_clock_delay [new_cell $rx_delay_cell rx_fclk_fence_delay {*}[rx_point [expr {$rx_clock_along + [dbu 12]}] [expr {$rx_row_height / 2}]]]
set rx_delayed_net [new_net rx_fclk_fence_delayed]
[input_iterm $rx_clock_delay] connect $rx_head_net
[output_iterm $rx_clock_delay] connect $rx_delayed_net
set rx_clock_stage [new_cell $rx_stage_cell rx_fclk_fence_stage {*}[rx_point [expr {$rx_clock_along + [dbu 20]}] [expr {$rx_row_height / 2}]]]
[input_iterm $rx_clock_stage] connect $rx_delayed_net
[output_iterm $rx_clock_stage] connect $rx_fence_net
# The rest of the rx_fclk domain hangs on a second buffer at the pin, so the
# port net stays short and the tree builder starts from that buffer.
set rx_tree_net [new_net rx_fclk_tree]
foreach iterm [net_loads $rx_clock_net] {
  if {[$iterm getInst] ne $rx_head} {
    $iterm disconnect
    $iterm connect $rx_tree_net
  }
}
set rx_tree_head [new_cell $rx_clock_buffer rx_fclk_tree_buf {*}[rx_point [expr {$rx_clock_along + [dbu 6]}] [expr {$rx_row_height / 2}]]]
[input_iterm $rx_tree_head] connect $rx_clock_net
[output_iterm $rx_tree_head] connect $rx_tree_net
set rx_rise_driver [new_cell $rx_rise_cell rx_fclk_rise_buf {*}[rx_point $rx_mid [expr {$rx_depth / 2}]]]
[input_iterm $rx_rise_driver] connect $rx_fence_net
[output_iterm $rx_rise_driver] connect $rx_rise_net
set rx_fall_cell $rx_clock_inverter
if {[lindex $rx_capture_fall 0 1] eq "buffer"} {
  set rx_fall_cell $rx_rise_cell
}
set rx_fall_driver [new_cell $rx_fall_cell rx_fclk_fall_drv {*}[rx_point [expr {$rx_mid + [dbu 10]}] [expr {$rx_depth / 2}]]]
[input_iterm $rx_fall_driver] connect $rx_fence_net
[output_iterm $rx_fall_driver] connect $rx_fall_net
foreach clock_pin $rx_capture_rise {
  $clock_pin disconnect
  $clock_pin connect $rx_rise_net
}
foreach entry $rx_capture_fall {
  set clock_pin [lindex $entry 0]
  $clock_pin disconnect
  $clock_pin connect $rx_fall_net
}
foreach inverter [lsort -unique $rx_old_inverters] {
  set out_net [[output_iterm $inverter] getNet]
  if {[llength [net_loads $out_net]] == 0} {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $out_net
  }
}

# LANE BUFFERS
# Each lane is rebuilt as pin -> delay cell -> stage -> matched buffer -> its
# two capture flops, in a column under its own pin with the flops behind it.
set rx_fence_cells [list $rx_head $rx_clock_delay $rx_clock_stage $rx_tree_head $rx_rise_driver $rx_fall_driver]
set index 0
foreach bterm $rx_lane_ports {
  set port_net [$bterm getNet]
  set d_pins [capture_pins $port_net]
  if {[llength $d_pins] == 0} {
    incr index
    continue
  }
  remove_lane_buffers $port_net
  foreach d_pin $d_pins {
    if {[$d_pin getNet] ne "NULL"} {
      $d_pin disconnect
    }
  }
  lassign [bterm_center $bterm] pin_x pin_y
  set along [expr {$rx_in_x == 0 ? $pin_x : $pin_y}]
  set lane_net [new_net "rx_lane_$index"]
  set delay_net [new_net "rx_lane_delayed_$index"]
  set delay [new_cell $rx_delay_cell "rx_lane_delay_$index" {*}[rx_point $along [expr {$rx_row_height / 2}]]]
  [input_iterm $delay] connect $port_net
  [output_iterm $delay] connect $delay_net
  set stage_net [new_net "rx_lane_staged_$index"]
  set stage [new_cell $rx_stage_cell "rx_lane_stage_$index" {*}[rx_point $along [expr {$rx_row_height * 3 / 2}]]]
  [input_iterm $stage] connect $delay_net
  [output_iterm $stage] connect $stage_net
  set buffer [new_cell $rx_lane_buffer "rx_lane_buf_$index" {*}[rx_point $along [expr {$rx_row_height * 5 / 2}]]]
  [input_iterm $buffer] connect $stage_net
  [output_iterm $buffer] connect $lane_net
  lappend rx_fence_cells $delay $stage $buffer
  set depth [expr {$rx_row_height * 7 / 2}]
  foreach d_pin $d_pins {
    $d_pin connect $lane_net
    set flop [$d_pin getInst]
    $flop setLocation {*}[rx_point $along $depth]
    $flop setPlacementStatus PLACED
    lappend rx_fence_cells $flop
    set depth [expr {$depth + $rx_row_height}]
  }
  incr index
}

# EXCLUSIVE REGION
set rx_region [odb::dbRegion_create $block rx_fence]
$rx_region setRegionType EXCLUSIVE
odb::dbBox_create $rx_region {*}$rx_box
foreach inst $rx_fence_cells {
  $rx_region addInst $inst
}
puts "rx fence: [llength $rx_fence_cells] cells in [join [lmap v $rx_box {um $v}] { }] um"
