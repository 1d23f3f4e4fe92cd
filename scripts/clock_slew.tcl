source [file join [file dirname [info script]] load_corner.tcl]

set report_lines {}

# LIMIT
# The constraints' clock-path limit where they set one, else their limit on the design.
proc sdc_lines {path} {
  set lines {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> file]} {
      lappend lines {*}[sdc_lines $file]
    } else {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}
set limit ""
set source ""
foreach line [sdc_lines $::env(RRS_SDC)] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]} {
    set value [lindex [regexp -inline {\d+(\.\d+)?} $arguments] 0]
    if {[string match "*-clock_path*" $arguments]} {
      set limit $value
      set source "set_max_transition -clock_path"
      break
    } elseif {[string match "*current_design*" $arguments] && $limit eq ""} {
      set limit $value
      set source "set_max_transition on the design"
    }
  }
}
if {$limit eq ""} {
  puts "ERROR: the constraints of mode $::env(RRS_MODE) set no slew limit"
  exit 2
}

# CLOCK NETWORK PINS
# Every pin from each clock port through buffers, inverters and gates to the
# register and SRAM clock pins.
proc network_pins {net pins_name} {
  upvar $pins_name pins
  foreach iterm [$net getITerms] {
    lappend pins [iterm_name $iterm]
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || ([$master isSequential] && ![string match "*lclkp*" [$master getName]])} {
      continue
    }
    if {[string match "*xor*" [$master getName]] || ([string match "*lclkp*" [$master getName]] && $pin ne "CLK")} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        network_pins [$other getNet] pins
      }
    }
  }
}

set worst 0.0
set worst_pin ""
set count 0
set over 0
foreach port {core_clk rx_fclk ring_clk} {
  set pins {}
  network_pins [[[ord::get_db_block] findBTerm $port] getNet] pins
  foreach pin_name [lsort -unique $pins] {
    set slew [get_property [get_pins $pin_name] slew_max]
    incr count
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        report_line [format "over %-50s %.3f ns" $pin_name $slew]
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
  }
}
if {$count == 0} {
  puts "ERROR: no clock network pin found"
  exit 2
}
report_line "clock network slew, corner $::env(RRS_CORNER), mode $::env(RRS_MODE): $count pins against $limit ns ($source)"
report_line [format "worst %.3f ns at %s" $worst $worst_pin]
set failed [expr {$over > 0}]
if {$failed} {
  report_line "MISS clock_slew_$::env(RRS_CORNER)_$::env(RRS_MODE) $over pins over $limit ns, worst [format %.3f $worst]"
}
report_line [expr {$failed ? "FAIL: $over pins over the limit" : "PASS: worst [format %.3f $worst] ns against $limit ns"}]
write_report $::env(RRS_REPORT)
exit $failed
