# Walks from the tx_fclk pin back to the core_clk pin through single-input cells and the gate's
# clock input. The lane report sources it; make tx-duty runs it alone on any routed database.
set duty_alone [expr {[info commands report_line] eq ""}]
if {$duty_alone} {
  source [file join [file dirname [info script]] load_corner.tcl]
  set report_lines {}
}
set period [get_property [get_clocks core_clk] period]

# DUTY DISTORTION
# Each cell from the core_clk pin to the tx_fclk pin, late arrivals of both edges. A cell's share is
# the delay that it gives the edge from a falling core_clk edge less the delay that it gives the edge
# from a rising one; the sum is the block's own distortion of the high phase of tx_fclk.
set net [[[ord::get_db_block] findBTerm tx_fclk] getNet]
set stages {}
for {set depth 0} {$depth < 40} {incr depth} {
  set driver [tx_driver $net]
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  set inputs [single_input $inst]
  set input [lindex $inputs 0]
  if {[llength $inputs] > 1} {
    set input ""
    foreach name {CLK A} {
      if {[$inst findITerm $name] ne "NULL" && [[$inst findITerm $name] getNet] ne "NULL"} {
        set input [$inst findITerm $name]
        break
      }
    }
  }
  if {$input eq ""} {
    break
  }
  lappend stages [list [$inst getName] [[$inst getMaster] getName] \
    "[$inst getName]/[[$input getMTerm] getName]" "[$inst getName]/[[$driver getMTerm] getName]"]
  set net [$input getNet]
  if {[llength [$net getBTerms]] > 0} {
    break
  }
}
if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "core_clk"} {
  puts "ERROR: the path back from tx_fclk does not reach the core_clk pin through single-input cells and the gate"
  exit 2
}
proc edge_arrival {pin edge} {
  return [get_property [get_pins $pin] arrival_max_$edge]
}
# The edge from a rising core_clk edge is rising where an even number of inversions lies behind it.
set rows {}
set total 0.0
set inversions 0
set half [expr {$period / 2.0}]
set rise_at [get_property [get_ports core_clk] arrival_max_rise]
set fall_at [expr {[get_property [get_ports core_clk] arrival_max_fall] - $half}]
set port_share [expr {$fall_at - $rise_at}]
set total $port_share
lappend rows [list core_clk port "" [format %.3f $rise_at] [format %.3f $fall_at] [format %+.3f $port_share]]
foreach stage [lreverse $stages] {
  lassign $stage name cell in_pin out_pin
  set out_sense [expr {[regexp {inv|nor|nand} $cell] ? 1 : 0}]
  set in_from_rise [expr {$inversions % 2 ? "fall" : "rise"}]
  set in_from_fall [expr {$inversions % 2 ? "rise" : "fall"}]
  set inversions [expr {$inversions + $out_sense}]
  set out_from_rise [expr {$inversions % 2 ? "fall" : "rise"}]
  set out_from_fall [expr {$inversions % 2 ? "rise" : "fall"}]
  set from_rise [expr {[edge_arrival $out_pin $out_from_rise] - $rise_at}]
  set from_fall [expr {[edge_arrival $out_pin $out_from_fall] - $half - $fall_at}]
  set wire_rise [expr {[edge_arrival $in_pin $in_from_rise] - $rise_at}]
  set wire_fall [expr {[edge_arrival $in_pin $in_from_fall] - $half - $fall_at}]
  set share [expr {($from_fall - $wire_fall) - ($from_rise - $wire_rise)}]
  set wire_share [expr {$wire_fall - $wire_rise}]
  set total [expr {$total + $share + $wire_share}]
  set rise_at [expr {$rise_at + $from_rise}]
  set fall_at [expr {$fall_at + $from_fall}]
  lappend rows [list $name [regsub {^sky130_fd_sc_hd__} $cell ""] [format %+.3f $wire_share] \
    [format %.3f $rise_at] [format %.3f $fall_at] [format %+.3f $share]]
}
if {$inversions % 2 != 1} {
  puts "ERROR: an even number of inversions from core_clk to tx_fclk"
  exit 2
}
report_line "tx_fclk duty distortion"
report_line "-----------------------"
report_line ""
report_line "Each cell from the core_clk pin to the tx_fclk pin with the late arrival at its output of the edge"
report_line "from a rising and from a falling core_clk edge (ns, the falling one less half a period), the"
report_line "wire's and the cell's share of the difference. tx_fclk rises from the falling edge, so a positive"
report_line "total shortens its high phase against that of core_clk."
report_line ""
table {cell type wire {from rise} {from fall} share} $rows
report_line [format "Distortion from the core_clk pin to the tx_fclk pin: %+.3f ns." $total]
report_line ""

if {$duty_alone} {
  write_report $::env(RRS_REPORT)
}
