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

# SRAM PORT GATES
# Each SRAM clock pin is driven by a gate of its own, which sits at the pin, so
# that the gated net is a stub and the tree balances the gate's clock input
# against the registers.
set sram_gates {}
set sram_gate_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match "*lclkp*" [[[$driver getInst] getMaster] getName]]
        || [llength [net_loads [$iterm getNet]]] != 1} {
      error "SRAM clock pin [$inst getName]/$pin_name is not driven by a gate of its own"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no shape for SRAM clock pin [$inst getName]/$pin_name"
    }
    # Rows stop at the macros' 10 um placement halo.
    move_cell [$driver getInst] {*}[clear_of_macros $x $y 12]
    lappend sram_gates [$driver getInst]
    lappend sram_gate_nets [[$iterm getNet] getName]
  }
}
puts "SRAM port gates: [llength $sram_gates] placed at their clock pins"

# CLOCK GATE COPIES
# The builder gives a gated net of 20 registers two levels of its own, about
# 0.6 ns behind the gate, and holds every free register back by as much, so
# insertion rose to 4.1 ns, and a clkbuf_16 behind each gate still left it at
# 3.55 ns. Every gate of registers therefore drives its registers itself, an
# sdlclkp_4 at their centroid, and a gate whose registers do not fit a group
# of eight within 40 um is copied, one copy for each group. The branch is
# then the gate's own delay. Groups of ten within 50 um left 20 pins at up to
# 159 ps of slew at the typical corner, against 150 ps.
set gate_diameter [dbu 40]
set gate_fanout 8
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set ::direct_nets {}

proc split_sinks {pins diameter fanout} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [inst_center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width <= $diameter && $height <= $diameter && [llength $pins] <= $fanout} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [inst_center [$a getInst]] $axis] - [lindex [inst_center [$b getInst]] $axis]}
  }} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $diameter $fanout] \
    [split_sinks [lrange $sorted $half end] $diameter $fanout]]
}

proc group_center {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [inst_center [$pin getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set block [ord::get_db_block]
set split_gates 0
set gate_copies 0
foreach net $::core_clk_tap_nets {
  foreach iterm [net_loads $net] {
    set gate [$iterm getInst]
    if {![string match "*lclkp*" [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins [net_loads $gated_net]
    if {[llength $pins] == 0 || [llength [lsearch -all -inline -not [lmap pin $pins {[[$pin getInst] getMaster] isSequential}] 1]] > 0
        || [llength [lsearch -all -inline [lmap pin $pins {[[$pin getInst] getMaster] isBlock}] 1]] > 0} {
      continue
    }
    set groups [split_sinks $pins $gate_diameter $gate_fanout]
    $gate swapMaster $gate_master
    move_cell $gate {*}[group_center [lindex $groups 0]]
    lappend ::direct_nets [$gated_net getName]
    set part 1
    foreach group [lrange $groups 1 end] {
      set copy [new_cell [[$gate getMaster] getName] "[$gate getName]_part$part" {*}[group_center $group]]
      move_cell $copy {*}[group_center $group]
      foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getSigType] in {SIGNAL CLOCK} && [$input getNet] ne "NULL"} {
          [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
      }
      set copy_net [new_net "[$gated_net getName]_part$part"]
      [$copy findITerm GCLK] connect $copy_net
      foreach pin $group {
        $pin disconnect
        $pin connect $copy_net
      }
      lappend ::direct_nets [$copy_net getName]
      incr part
      incr gate_copies
    }
    if {[llength $groups] > 1} {
      incr split_gates
    }
  }
}
puts "clock gates: [llength $::direct_nets] driving their registers, $split_gates split into $gate_copies more copies"


global_connect
detailed_placement
# The tree builder would move them to the macro's middle.
foreach inst $sram_gates {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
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
set core_branch_names {}
foreach root $root_nets {
  foreach net [clock_nets_below $root] {
    set name [$net getName]
    if {$name ni $fence_nets && $name ni $root_names && $name ni $::direct_nets && $name ni $sram_gate_nets} {
      if {[$root getName] eq "core_clk_tap"} {
        lappend core_branch_names $name
      } else {
        lappend branch_names $name
      }
    }
  }
}
set branch_names [lsort -unique $branch_names]
set core_branch_names [lsort -unique $core_branch_names]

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
# the roots, built next, then balance each branch through its gate. The flow
# copies every clock inverter next to each of its registers before its own
# call, which would turn a tree's inverters into one inverter a register, so
# every tree built here keeps dont_touch until the flow's trees are done.
set ::branch_tree_cells {}
proc build_held_trees {nets options} {
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  clock_tree_synthesis -clk_nets $nets {*}$options
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend ::branch_tree_cells [$inst getName]
      incr count
    }
  }
  return $count
}
if {[llength $branch_names] > 0} {
  set count [build_held_trees $branch_names $::env(CTS_ARGS)]
  puts "branch trees: [llength $branch_names] nets of rx_fclk and ring_clk, $count cells"
}

# OTHER ROOT TREES
# rx_fclk and ring_clk get their trees here, before core_clk's, so that they
# do not move with the cells or options of core_clk's tree.
set other_roots [lsearch -all -inline -not -exact $root_names core_clk_tap]
set count [build_held_trees $other_roots $::env(CTS_ARGS)]
puts "root trees: $other_roots, $count cells, options $::env(CTS_ARGS)"
puts "branch and root trees: [llength $::branch_tree_cells] cells held until core_clk's tree is built"

# CORE_CLK TREE
# The flow's own call builds core_clk's tree, with the clock cells of
# CORE_CLK_BUF_LIST alone and the load share of CORE_CLK_CAP_DERATE where these
# are set. Left to choose, the builder took two-stage buffers (buf_12, buf_16)
# for the upper levels of rrs48's tree in release 1.5, and clkinv_8 for some
# of its 0.7 to 1.2 mm nets, whose edges of 0.4 to 0.5 ns at ss cost about
# 0.5 ns a level.
set core_options {}
if {[info exists ::env(CORE_CLK_BUF_LIST)] && $::env(CORE_CLK_BUF_LIST) ne ""} {
  lappend core_options -buf_list $::env(CORE_CLK_BUF_LIST)
}
if {[info exists ::env(CORE_CLK_CAP_DERATE)] && $::env(CORE_CLK_CAP_DERATE) ne ""} {
  lappend core_options -sink_buffer_max_cap_derate $::env(CORE_CLK_CAP_DERATE)
}
if {[llength $core_branch_names] > 0} {
  set count [build_held_trees $core_branch_names [concat $::env(CTS_ARGS) $core_options]]
  puts "branch trees: [llength $core_branch_names] nets of core_clk, $count cells"
}
set ::env(CTS_ARGS) [concat [list -clk_nets core_clk_tap] $::env(CTS_ARGS) $core_options]
puts "core_clk tree: options [lrange $::env(CTS_ARGS) 2 end]"
