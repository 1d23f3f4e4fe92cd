set cts_dir [file dirname [info script]]
source [file join $cts_dir cts_common.tcl]

# TIE CELLS
# A tie cell abutting some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK INVERTERS
# Inverters are copied next to their loads first, so that the structures
# below and the nets listed for the tree builder are the ones that it sees.
repair_clock_inverters

# HAND-BUILT CLOCK STRUCTURES
source [file join $cts_dir cts_tx_cluster.tcl]
source [file join $cts_dir cts_rx_fence.tcl]
source [file join $cts_dir cts_trunk.tcl]
source [file join $cts_dir cts_tx_branch.tcl]

global_connect
detailed_placement
foreach inst [concat $::core_clk_trunk_cells $rx_fence_cells $::tx_branch_cells] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
# Launch flops get dont_touch after the tree is built, which refuses them.
foreach inst $::tx_launch_cells {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# TREE NETS
# The hand-built nets stay out of the lists, so the rx buffer pair, the tx
# launch leaf and its branch are kept.
set block [ord::get_db_block]
set fence_nets [list rx_fclk_fence_head rx_fclk_fence_delayed rx_fclk_fence rx_fclk_rise rx_fclk_fall tx_launch_clk tx_branch_clk]
set root_nets [list [$block findNet core_clk_tap] [$block findNet rx_fclk_tree] [[$block findBTerm ring_clk] getNet]]
set root_names [lmap net $root_nets {$net getName}]
set branch_names {}
foreach root $root_nets {
  foreach net [clock_nets_below $root] {
    set name [$net getName]
    if {$name ni $fence_nets && $name ni $root_names} {
      lappend branch_names $name
    }
  }
}
set branch_names [lsort -unique $branch_names]

set tree_args {}
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  lappend tree_args -buf_list $::env(CTS_BUF_LIST)
}
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend tree_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend tree_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[info exists ::env(CTS_BUF_DISTANCE)] && $::env(CTS_BUF_DISTANCE) ne ""} {
  lappend tree_args -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
set ::env(CTS_ARGS) $tree_args

# Options that only one tool takes come from a hook of that tool.
if {[info exists ::env(CTS_TOOL_TCL)] && $::env(CTS_TOOL_TCL) ne ""} {
  source $::env(CTS_TOOL_TCL)
}

# BRANCH TREES
# Nets behind clock gates and inverters get their trees first. The trees from
# the roots, built next by the flow, then balance each branch through its gate.
# The flow copies every clock inverter next to each of its registers before
# the second call, which would turn a branch's leaf inverter into one
# inverter a register on the branch's root. The branch cells keep dont_touch
# until the trees are done.
if {[llength $branch_names] > 0} {
  puts "branch trees: [llength $branch_names] nets"
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  clock_tree_synthesis -clk_nets $branch_names {*}$::env(CTS_ARGS)
  set ::branch_tree_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend ::branch_tree_cells [$inst getName]
    }
  }
  puts "branch trees: [llength $::branch_tree_cells] cells held until the root trees are built"
}
set ::env(CTS_ARGS) [concat [list -clk_nets $root_names] $::env(CTS_ARGS)]
puts "root trees: $root_names, options [lrange $::env(CTS_ARGS) 2 end]"
