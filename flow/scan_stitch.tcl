# Chains stay within one clock: 0 to 7 on core_clk, 8 on rx_fclk, 9 on ring_clk. Each chain takes a
# strip of its clock's flops by x, runs up the west half of the strip and back down the east half,
# so that both ends lie near the scan pins on the south edge. Falling-edge flops lead their chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flops {cells} {
  set block [ord::get_db_block]
  set found {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {inst axis} {
  set box [$inst getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

# Up the west half and down the east half, in bands of 40 um that alternate direction.
proc loop_order {insts} {
  if {![llength $insts]} {
    return {}
  }
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [centre $inst x] }]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  foreach side {west east} part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr {[centre [lindex $item 0] y] / $band}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$side eq "east"} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set chains {core_clk {0 1 2 3 4 5 6 7} rx_fclk {8} ring_clk {9}}
set stitched 0
set report {}

foreach {clock numbers} $chains {
  set falling [scan_flops [all_registers -fall_clock [get_clocks $clock] -edge_triggered -cells]]
  set rising {}
  foreach inst [scan_flops [all_registers -rise_clock [get_clocks $clock] -edge_triggered -cells]] {
    if {$inst ni $falling} {
      lappend rising $inst
    }
  }

  # STRIPS
  set all [lsort -integer -index 1 [lmap inst [concat $falling $rising] { list $inst [centre $inst x] }]]
  set count [llength $numbers]
  set size [expr {([llength $all] + $count - 1) / $count}]

  set start 0
  foreach number $numbers {
    set strip [lmap item [lrange $all $start [expr {$start + $size - 1}]] { lindex $item 0 }]
    incr start $size
    set head [loop_order [lmap inst $strip { expr {$inst in $falling ? $inst : [continue]} }]]
    set body [loop_order [lmap inst $strip { expr {$inst in $falling ? [continue] : $inst} }]]

    # STITCH
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$number\]"]
      $scan_in connect $previous
    }
    foreach inst [concat $head $body] {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      incr stitched
    }

    # The scan output was tied low in the netlist; the tie goes once nothing else reads it.
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set loads [lmap iterm [$tied getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
      if {![llength $loads]} {
        foreach iterm [$tied getITerms] {
          set tie [$iterm getInst]
          $iterm disconnect
          if {![llength [lmap other [$tie getITerms] { expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? $other : [continue]} }]]} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $tied
      }
    }
    lappend report "chain $number $clock [expr {[llength $head] + [llength $body]}] flops, [llength $head] on the falling edge"
  }
}

set total [llength [lmap inst [$block getInsts] { expr {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$stitched != $total} {
  error "scan: $stitched of $total scan flops are on a chain"
}
foreach line $report {
  puts "scan: $line"
}
