source [file join [file dirname [info script]] cts_common.tcl]

set block [ord::get_db_block]
# The request launch leaf gets a branch of its own from the tap, so that the
# edges reaching the lanes and tx_fclk take the same cells on every build. The
# branch is joined to the tap buffer's output once the tree stands (flow/
# cts_post.tcl), because the tree builder would otherwise take the head for a
# sink and buffer it; the trunk up to the tap buffer stays common to the launch
# flops and every other sink. Its cells bring the launch flops to about the mean
# insertion of the registers on port paths, which the port-skew check holds
# them to. Release 1.2's tree, with most registers behind gates, reaches them
# about 0.2 ns later than release 1.1's, so the branch has a second clkbuf_2.
# Its head restores the edge that the tap cell inverts, where it inverts.
set branch_head_cell $::env(TX_BRANCH_HEAD_CELL)
set branch_delay_cells {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2}

# The trunk, the tap buffer and the branch's own long wire give the rising
# core_clk edge more delay than the falling one at the launch leaf, which
# would lengthen the high phase of tx_fclk. Four trim buffers, whose falling
# edge is the slower one, take it back. How much each must take back depends
# on the tap buffer's load, so they are sized once the tree stands
# (cts_post.tcl).
set branch_trim_cells [lrepeat 4 sky130_fd_sc_hd__buf_8]

# BRANCH POINT
set tap_buffer [$block findInst core_clk_tap_buf]
if {$tap_buffer eq "NULL"} {
  error "no core_clk_tap_buf to branch the request launch from"
}
set leaf [$block findInst tx_launch_leaf]
if {$leaf eq "NULL"} {
  error "no tx_launch_leaf; the tx cluster is built first"
}
set leaf_input [input_iterm $leaf]
if {[$leaf_input getNet] ne "NULL"} {
  $leaf_input disconnect
}

# HEAD
# Beside the tap buffer.
lassign [inst_center $tap_buffer] tap_x tap_y
set head [new_cell $branch_head_cell tx_branch_head $tap_x [expr {$tap_y + [dbu 12]}]]
move_cell $head $tap_x [expr {$tap_y + [dbu 12]}]
set branch_net [new_net tx_branch_clk]
[output_iterm $head] connect $branch_net
set tx_branch_cells [list $head]
set tx_branch_nets [list $branch_net]

# DELAY AND TRIM STAGES
# Placed in the tx cluster's region, beside the leaf.
lassign [inward [$block findBTerm tx_fclk]] in_x in_y
lassign [inst_center $leaf] leaf_x leaf_y
set net $branch_net
set stages {}
set index 0
foreach cell $branch_delay_cells {
  lappend stages $cell tx_branch_delay_$index
  incr index
}
set index 0
foreach cell $branch_trim_cells {
  lappend stages $cell tx_branch_trim_$index
  incr index
}
set step 0
foreach {cell name} $stages {
  incr step
  set offset [dbu [expr {8 * $step}]]
  if {$in_x == 0} {
    set point [list [expr {$leaf_x + $offset}] [expr {$leaf_y - $in_y * [dbu 10]}]]
  } else {
    set point [list [expr {$leaf_x - $in_x * [dbu 10]}] [expr {$leaf_y + $offset}]]
  }
  set inst [new_cell $cell $name {*}$point]
  [input_iterm $inst] connect $net
  set net [new_net ${name}_out]
  [output_iterm $inst] connect $net
  lappend tx_branch_cells $inst
  lappend tx_branch_nets $net
}
$leaf_input connect $net

# The long wire from the tap takes the trunk's wide rule.
assign_ndr -ndr core_clk_trunk -net [$branch_net getName]
foreach inst [lrange $tx_branch_cells 1 end] {
  $tx_region addInst $inst
}
foreach net $tx_branch_nets {
  $net setDoNotTouch 1
}
set ::tx_branch_cells $tx_branch_cells
puts "tx branch: [llength $tx_branch_cells] cells from beside [$tap_buffer getName] to [$leaf getName]"
