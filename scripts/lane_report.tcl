source [file join [file dirname [info script]] load_corner.tcl]

# LIMITS
# The specification's limits. A check run may tighten them through the environment, never loosen them.
set limits [dict create rx 0.3 spread 0.3 tx 0.4]
foreach {name variable} {rx RRS_RX_LIMIT spread RRS_SPREAD_LIMIT tx RRS_TX_LIMIT} {
  if {[info exists ::env($variable)]} {
    if {!([string is double -strict $::env($variable)] && $::env($variable) <= [dict get $limits $name])} {
      puts "ERROR: $variable=$::env($variable) is not a number within the specification's [dict get $limits $name] ns"
      exit 2
    }
    dict set limits $name $::env($variable)
  }
}
set judged [expr {$::env(RRS_CORNER) ne "typical"}]
set report_lines {}
set failed 0

# Mark of a margin. A miss fails the check only at a judged corner.
proc judge {margin} {
  global failed judged
  if {$margin >= 0} {
    return ""
  }
  if {$judged} {
    set failed 1
    return "MISS"
  }
  return "over"
}

proc port_arrival {port kind transition} {
  return [get_property [get_ports $port] arrival_${kind}_${transition}]
}

proc flop_clock_pin {flop} {
  set master [[[ord::get_db_block] findInst $flop] getMaster]
  return "$flop/[expr {[$master findMTerm CLK_N] ne "NULL" ? "CLK_N" : "CLK"}]"
}

# PIN ORDER
# The lanes of each notch edge in the order of flow/pin_order.cfg, with their position on the edge.
proc pin_order {group pattern} {
  set handle [open [file join [file dirname [info script]] .. flow pin_order.cfg]]
  set text [read $handle]
  close $handle
  set lanes {}
  set position 0
  set current ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^(\w+):$} $line -> current]} {
      set position 0
      continue
    }
    if {$current eq $group} {
      if {[regexp $pattern $line]} {
        lappend lanes [list $position $line]
      }
      incr position
    }
  }
  return $lanes
}

set corner_names [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]
set heading "[string totitle $::env(RRS_CORNER)] corner ([dict get $corner_names $::env(RRS_CORNER)])"
report_line $heading
report_line [string repeat = [string length $heading]]
report_line ""
if {!$judged} {
  report_line "The busy-return figures of the typical corner are given for information and not judged."
  report_line "The request lanes are judged at every corner."
  report_line ""
}

# BUSY-RETURN LANES
# Data delay from the pin to each capture flop against the rx_fclk insertion to that flop, paired
# for OCV both ways: the late data less the early clock, and the late clock less the early data,
# each less the credit for any path that the two share. Either must be within the limit.
set rx_lanes [pin_order notch_north {^rx_(data\[\d+\]|frame)$}]
if {[llength $rx_lanes] != 13} {
  puts "ERROR: [llength $rx_lanes] busy-return lanes in the pin order, 13 expected"
  exit 2
}
set parity [dict create]
foreach sink [clock_sinks rx_fclk] {
  dict set parity [lindex $sink 0] [lindex $sink 1]
}
set rx_period [get_property [get_clocks rx_fclk] period]
set rx_limit [dict get $limits rx]
set rows {}
set clock_pins {}
foreach lane $rx_lanes {
  lassign $lane position port
  set d_pins [lsort [capture_flops $port]]
  if {[llength $d_pins] != 2} {
    puts "ERROR: $port reaches [llength $d_pins] capture flops, 2 expected"
    exit 2
  }
  foreach d_pin $d_pins {
    set clock_pin [flop_clock_pin [regsub {/D$} $d_pin ""]]
    if {![dict exists $parity $clock_pin]} {
      puts "ERROR: $clock_pin is not clocked by rx_fclk"
      exit 2
    }
    lappend clock_pins $clock_pin
    set inversions [dict get $parity $clock_pin]
    set clock_late [insertion $clock_pin $inversions max $rx_period]
    set clock_early [insertion $clock_pin $inversions min $rx_period]
    set data_late -1e9
    set data_early 1e9
    foreach transition {rise fall} {
      set late [expr {[get_property [get_pins $d_pin] arrival_max_$transition] - [port_arrival $port max $transition]}]
      set early [expr {[get_property [get_pins $d_pin] arrival_min_$transition] - [port_arrival $port min $transition]}]
      set data_late [expr {max($data_late, $late)}]
      set data_early [expr {min($data_early, $early)}]
    }
    set credit [lindex [common_credit [list $d_pin $clock_pin]] 1]
    set late_data [expr {$data_late - $clock_early - $credit}]
    set late_clock [expr {$clock_late - $data_early - $credit}]
    set margin [expr {$rx_limit - max($late_data, $late_clock)}]
    lappend rows [list $position $port [expr {$inversions % 2 ? "fall" : "rise"}] \
      [format %.3f $data_late] [format %.3f $data_early] [format %.3f $clock_late] [format %.3f $clock_early] \
      [format %.3f $credit] [format %+.3f $late_data] [format %+.3f $late_clock] [format %.3f $rx_limit] \
      [format %.3f $margin] [judge $margin]]
  }
}
report_line "Busy-return lanes"
report_line "-----------------"
report_line ""
report_line "Data delay from the pin to the rising and the falling capture flop of each lane against the"
report_line "rx_fclk insertion to the same flop (ns), late and early. The late data figure is the late data"
report_line "delay less the early insertion, and the late clock figure the late insertion less the early data"
report_line "delay, each less the credit for a path that data and clock share. Both must be within the limit."
report_line ""
table {pin lane flop "data late" "data early" "clock late" "clock early" credit "late data" "late clock" limit margin note} $rows

# RX_FCLK SPREAD
# Late against early insertion over the 26 capture flops, less the credit for the shared path.
set late_max -1e9
set early_min 1e9
foreach pin $clock_pins {
  set inversions [dict get $parity $pin]
  set late_max [expr {max($late_max, [insertion $pin $inversions max $rx_period])}]
  set early_min [expr {min($early_min, [insertion $pin $inversions min $rx_period])}]
}
lassign [common_credit $clock_pins] shared credit
set spread [expr {$late_max - $early_min - $credit}]
set spread_limit [dict get $limits spread]
set margin [expr {$spread_limit - $spread}]
report_line "rx_fclk spread"
report_line "--------------"
report_line ""
report_line "Latest less earliest rx_fclk insertion over the [llength $clock_pins] capture flops, less the credit for"
report_line "the common path to $shared (ns)."
report_line ""
table {latest earliest credit value limit margin note} [list [list [format %.3f $late_max] [format %.3f $early_min] \
  [format %.3f $credit] [format %.3f $spread] [format %.3f $spread_limit] [format %.3f $margin] [judge $margin]]]

# REQUEST LANES
# Each lane switches on a rising core_clk edge. tx_fclk is core_clk inverted and gated on the lanes'
# clock leaf, so it rises at its pin half a period after the falling core_clk edge plus its
# inverter, gate, delay stage and port buffer.
set period [get_property [get_clocks core_clk] period]
set net [[[ord::get_db_block] findBTerm tx_fclk] getNet]
set fclk_gate ""
for {set depth 0} {$depth < 8} {incr depth} {
  set driver [tx_driver $net]
  if {$driver eq "" || [regexp {__s?df} [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set inputs [single_input [$driver getInst]]
  if {[llength $inputs] != 1} {
    set fclk_gate [$driver getInst]
    break
  }
  set net [[lindex $inputs 0] getNet]
}
if {$fclk_gate eq "" || [$fclk_gate findITerm CLK] eq "NULL"} {
  puts "ERROR: tx_fclk is not driven through buffers from a clock gate"
  exit 2
}

set tx_lanes [pin_order notch_east {^tx_(data\[\d+\]|frame)$}]
if {[llength $tx_lanes] != 13} {
  puts "ERROR: [llength $tx_lanes] request lanes in the pin order, 13 expected"
  exit 2
}
set launch_pins {}
set launch_nets {}
foreach lane $tx_lanes {
  set flops [lindex [launch_cells [lindex $lane 1]] 1]
  if {[llength $flops] != 1} {
    puts "ERROR: [lindex $lane 1] is launched by {$flops}, one flop expected"
    exit 2
  }
  set pin [flop_clock_pin [lindex $flops 0]]
  lappend launch_pins $pin
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  lappend launch_nets [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
}

# The gate's clock comes from the lanes' leaf net through the inverter alone.
set gate_clock ""
set iterm [$fclk_gate findITerm CLK]
for {set depth 0} {$depth < 4} {incr depth} {
  set net [$iterm getNet]
  set driver [tx_driver $net]
  if {$driver eq ""} {
    break
  }
  set inputs [single_input [$driver getInst]]
  if {[llength $inputs] != 1} {
    break
  }
  set iterm [lindex $inputs 0]
  if {[$iterm getNet] in $launch_nets} {
    set gate_clock "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    break
  }
}
if {$gate_clock eq ""} {
  puts "ERROR: the clock of the tx_fclk gate [$fclk_gate getName] does not come from the clock net of the lane flops"
  exit 2
}
lappend launch_pins $gate_clock

# The port is the generated clock's own pin, so its edge is read at the port buffer's output.
set fclk_driver [tx_driver [[[ord::get_db_block] findBTerm tx_fclk] getNet]]
set fclk_pin [get_pins "[[$fclk_driver getInst] getName]/[[$fclk_driver getMTerm] getName]"]
set fclk_late [get_property $fclk_pin arrival_max_rise]
set fclk_early [get_property $fclk_pin arrival_min_rise]
lassign [common_credit $launch_pins] shared credit

# Offset of a lane transition from half a period before tx_fclk rises, early and late: the early
# lane against the late clock and the late lane against the early clock. The request lanes are
# judged at every corner against the tighter of the window and RRS_TX_LIMIT.
set tx_limit [dict get $limits tx]
set judged_here $judged
set judged 1
set rows {}
set earliest 1e9
set latest -1e9
foreach lane $tx_lanes {
  lassign $lane position port
  foreach transition {rise fall} {
    set early [expr {[port_arrival $port min $transition] - ($fclk_late - $period / 2.0) + $credit}]
    set late [expr {[port_arrival $port max $transition] - ($fclk_early - $period / 2.0) - $credit}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set margin [expr {min($tx_limit - $late, $tx_limit + $early)}]
    lappend rows [list $position $port $transition [format %+.3f $early] [format %+.3f $late] [format %.3f $tx_limit] \
      [format %.3f $margin] [judge $margin]]
  }
}
set judged $judged_here
report_line "Request lanes"
report_line "-------------"
report_line ""
report_line "Switching time of each lane transition at its pin less the time half a period before tx_fclk"
report_line "rises at its pin (ns), with core_clk at half its period high. A positive offset means that the"
report_line [format "lane switches late. The limit is %.2f ns at every corner, inside the window of 0.4 ns." $tx_limit]
report_line [format "tx_fclk rises at its pin %.3f ns (early) to %.3f ns (late) after the falling core_clk edge," \
  [expr {$fclk_early - $period / 2.0}] [expr {$fclk_late - $period / 2.0}]]
report_line [format "and the common clock path to %s gives back %.3f ns." $shared $credit]
report_line ""
table {pin lane edge early late limit margin note} $rows

# CORE_CLK DUTY BUDGET
# A longer high phase of core_clk at its pin moves the rising edge of tx_fclk later against the
# lanes, and a shorter one earlier, so the lanes' room to the window's 0.4 ns is the chip's budget.
report_line [format "Every lane stays within the window of 0.4 ns while core_clk is high for half a period plus at most %.3f ns" \
  [expr {0.4 + $earliest}]]
report_line [format "and minus at most %.3f ns at its pin." [expr {0.4 - $latest}]]
report_line ""

source [file join [file dirname [info script]] tx_duty.tcl]

report_line [expr {$failed ? "Verdict at this corner: FAIL." : "Verdict at this corner: PASS."}]
report_line ""
write_report $::env(RRS_REPORT)
exit $failed
