source [file join [file dirname [info script]] load_corner.tcl]

set report_lines {}
report_line "Clock insertion at each clock pin and busy-return slack at the pins, corner $::env(RRS_CORNER), derates of the constraints"
report_line ""

# INSERTION
# Arrival of the capturing edge at every sink, less the edge at the clock pin, SRAM clock pins included.
report_line [format "%-10s %6s %10s %10s %10s" clock sinks early_ns late_ns mean_ns]
foreach clock {core_clk rx_fclk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    puts "ERROR: $clock reaches no sink"
    exit 2
  }
  set early 1e9
  set late -1e9
  set total 0.0
  foreach sink $sinks {
    lassign $sink pin inversions
    set early [expr {min($early, [sink_latency $pin $inversions min $period])}]
    set value [sink_latency $pin $inversions max $period]
    set late [expr {max($late, $value)}]
    set total [expr {$total + $value}]
  }
  report_line [format "%-10s %6d %10.3f %10.3f %10.3f" $clock [llength $sinks] $early $late [expr {$total / [llength $sinks]}]]
}
report_line ""

# BUSY-RETURN SLACK
# Worst setup and hold slack from the busy-return pins, with the window of the constraints. It is
# what the chip's routing may add between a lane and rx_fclk before the capture flops miss.
set lanes [get_ports {rx_data[*] rx_frame}]
foreach kind {max min} {
  set path [find_timing_paths -from $lanes -path_delay $kind -group_path_count 1]
  if {[llength $path] != 1} {
    puts "ERROR: no $kind path from the busy-return pins"
    exit 2
  }
  set point [get_full_name [get_property $path endpoint]]
  report_line [format "busy-return %-5s slack %7.3f ns at %s" [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] $point]
}
write_report $::env(RRS_REPORT)
