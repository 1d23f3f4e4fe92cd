source [file join [file dirname [info script]] load_corner.tcl]

set rx_limit 0.3
set tx_limit 0.4
set report_lines {}
set period [get_property [get_clocks core_clk] period]
set failed 0

proc arrival {pin kind transition} {
  return [get_property [get_pins $pin] arrival_${kind}_${transition}]
}

proc port_arrival {port kind transition} {
  return [get_property [get_ports $port] arrival_${kind}_${transition}]
}

report_line "Lane report, corner $::env(RRS_CORNER), derates of the constraints"
report_line ""

# BUSY-RETURN LANES
# Pin-to-flop data delay against the rx_fclk insertion to the same flop, late
# with late and early with early, both data edges.
set parity [dict create]
foreach sink [clock_sinks rx_fclk] {
  dict set parity [lindex $sink 0] [lindex $sink 1]
}
set rx_period [get_property [get_clocks rx_fclk] period]
report_line [format "%-12s %-6s %10s %10s %10s  %s" lane edge data_ns clock_ns diff_ns flop]
set rx_ports [lane_ports {^rx_(data\[\d+\]|frame)$}]
set rx_rows 0
foreach port $rx_ports {
  set d_pins [capture_flops $port]
  if {[llength $d_pins] == 0} {
    report_line [format "%-12s %-6s %10s %10s %10s  %s" $port - - - - "no capture flop  MISS"]
    set failed 1
  }
  foreach d_pin $d_pins {
    regexp {^(.*)/D$} $d_pin -> flop
    set clock_pin "$flop/CLK"
    if {![dict exists $parity $clock_pin]} {
      set clock_pin "$flop/CLK_N"
    }
    if {![dict exists $parity $clock_pin]} {
      puts "ERROR: $flop is not clocked by rx_fclk"
      exit 2
    }
    set inversions [dict get $parity $clock_pin]
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    set worst 0.0
    foreach kind {max min} {
      set clock [insertion $clock_pin $inversions $kind $rx_period]
      foreach transition {rise fall} {
        set data [expr {[arrival $d_pin $kind $transition] - [port_arrival $port $kind $transition]}]
        set diff [expr {$data - $clock}]
        if {abs($diff) >= abs($worst)} {
          set worst $diff
          set worst_data $data
          set worst_clock $clock
        }
      }
    }
    set mark ""
    if {abs($worst) > $rx_limit} {
      set mark "  MISS"
      set failed 1
    }
    report_line [format "%-12s %-6s %10.3f %10.3f %10.3f  %s%s" $port $edge $worst_data $worst_clock $worst $flop $mark]
    incr rx_rows
  }
}
if {[llength $rx_ports] != 13} {
  puts "ERROR: [llength $rx_ports] busy-return lanes, 13 expected"
  exit 2
}
report_line ""

# REQUEST LANES
# Each lane switches on a rising core_clk edge; tx_fclk rises on the falling
# edge through its falling-edge toggle flop. The other toggle's XOR input is
# cut for the measurement, so that the rise at the pin is that one alone.
lassign [launch_cells tx_fclk] fclk_xor fclk_flops
set rise_toggle ""
foreach flop $fclk_flops {
  set master [[[ord::get_db_block] findInst $flop] getMaster]
  set pin [expr {[$master findMTerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]
  foreach sink [clock_sinks core_clk] {
    if {[lindex $sink 0] eq "$flop/$pin"} {
      if {[lindex $sink 1] % 2 == 0} {
        set rise_toggle $flop
      }
    }
  }
}
if {$fclk_xor eq "" || $rise_toggle eq "" || [llength $fclk_flops] != 2} {
  puts "ERROR: tx_fclk is not launched by two toggle flops into an XOR"
  exit 2
}
foreach pin [get_pins -of_objects [get_cells $fclk_xor] -filter "direction==input"] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[string match "$rise_toggle/*" [get_full_name $driver]]} {
    set_disable_timing -from [get_property $pin lib_pin_name] -to X [get_cells $fclk_xor]
  }
}
set fclk_late [port_arrival tx_fclk max rise]
set fclk_early [port_arrival tx_fclk min rise]
set launch_pins {}
foreach port [concat [lane_ports {^tx_(data\[\d+\]|frame)$}] tx_fclk] {
  foreach flop [lindex [launch_cells $port] 1] {
    set master [[[ord::get_db_block] findInst $flop] getMaster]
    lappend launch_pins "$flop/[expr {[$master findMTerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]"
  }
}
lassign [common_credit [lsort -unique $launch_pins]] shared credit

report_line [format "%-12s %10s %10s %10s %10s" lane lane_ns fclk_ns offset_lo offset_hi]
set tx_ports [lane_ports {^tx_(data\[\d+\]|frame)$}]
foreach port $tx_ports {
  set lane_late [expr {max([port_arrival $port max rise], [port_arrival $port max fall])}]
  set lane_early [expr {min([port_arrival $port min rise], [port_arrival $port min fall])}]
  set offset_hi [expr {$fclk_late - $lane_early - $period / 2.0 - $credit}]
  set offset_lo [expr {$fclk_early - $lane_late - $period / 2.0 + $credit}]
  set mark ""
  if {abs($offset_hi) > $tx_limit || abs($offset_lo) > $tx_limit} {
    set mark "  MISS"
    set failed 1
  }
  report_line [format "%-12s %10.3f %10.3f %10.3f %10.3f%s" $port $lane_late $fclk_late $offset_lo $offset_hi $mark]
}
if {[llength $tx_ports] != 13} {
  puts "ERROR: [llength $tx_ports] request lanes, 13 expected"
  exit 2
}
report_line [format "common clock path to %s, credit %.3f ns" $shared $credit]
report_line ""
report_line "offset: time from the lane switching to tx_fclk rising, less half a period (limits +-$tx_limit ns)"
report_line "diff: data delay less clock insertion (limit $rx_limit ns)"
report_line [expr {$failed ? "FAIL" : "PASS"}]
write_report $::env(RRS_REPORT)
exit $failed
