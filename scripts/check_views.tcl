set top rrs
set views $::env(CHECK_VIEWS)
set errors 0

proc problem {text} {
  global errors
  puts "ERROR: $text"
  incr errors
}

proc finish {} {
  global errors
  puts [expr {$errors ? "FAIL" : "PASS"}]
  exit [expr {$errors ? 1 : 0}]
}

proc same_set {what have want} {
  set extra {}
  set lost {}
  foreach name $have {
    if {$name ni $want} {
      lappend extra $name
    }
  }
  foreach name $want {
    if {$name ni $have} {
      lappend lost $name
    }
  }
  if {[llength $extra]} {
    problem "$what: [llength $extra] extra, such as [lindex $extra 0]"
  }
  if {[llength $lost]} {
    problem "$what: [llength $lost] missing, such as [lindex $lost 0]"
  }
}

# Names of single bits, with buses left out in favour of their members.
proc bit_names {objects} {
  set names {}
  foreach object $objects {
    if {![$object is_bus]} {
      lappend names [get_name $object]
    }
  }
  return $names
}

if {$::env(CHECK_STEP) eq "abstract"} {
  # ABSTRACT
  read_lef $::env(TECH_LEF)
  read_lef $views/$top.lef
  set master [[lindex [[ord::get_db] getLibs] end] findMaster $top]
  if {$master eq "NULL"} {
    problem "LEF has no macro $top"
    finish
  }
  if {[$master getType] ne "BLOCK"} {
    problem "LEF macro $top is of class [$master getType], BLOCK expected"
  }

  # The die area of the DEF, in its own units.
  regexp {MICRONS\s+(\d+)} $::env(CHECK_DEF_UNITS) -> def_units
  set numbers [regexp -all -inline {\d+} $::env(CHECK_DIE)]
  set die_width [expr {double([lindex $numbers 2] - [lindex $numbers 0]) / $def_units}]
  set die_height [expr {double([lindex $numbers 3] - [lindex $numbers 1]) / $def_units}]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  puts [format "LEF size %.3f x %.3f um, DEF die %.3f x %.3f um" $width $height $die_width $die_height]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    problem "LEF size differs from the die area"
  }

  # PINS
  # Signal pins lie on the routing layers and on the outline; the supplies are met5 straps.
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      problem "pin $name has no shape"
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "met5"} {
          problem "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
      continue
    }
    lappend signal_pins $name
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met2 met3 met4}} {
        problem "pin $name lies on $layer"
      }
    }
  }
  puts "LEF pins: [llength $signal_pins] signal, [expr {[llength [$master getMTerms]] - [llength $signal_pins]}] supply"

  # OBSTRUCTIONS
  # Each routing layer is blocked over the L, and the notch stays free.
  set obstructed {}
  foreach obstruction [$master getObstructions] {
    lappend obstructed [[$obstruction getTechLayer] getName]
  }
  foreach layer {met1 met2 met3 met4} {
    if {$layer ni $obstructed} {
      problem "LEF has no obstruction on $layer"
    }
  }
  set corner_x [expr {[$master getWidth] - 1}]
  set corner_y [expr {[$master getHeight] - 1}]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction xMin] < $corner_x && [$obstruction xMax] > $corner_x && [$obstruction yMin] < $corner_y && [$obstruction yMax] > $corner_y} {
      problem "LEF obstruction on [[$obstruction getTechLayer] getName] covers the northeast corner, where the notch is"
    }
  }

  # LIBERTY
  foreach corner {slow typical fast} {
    read_liberty $views/${top}_$corner.lib
    set cells [get_lib_cells -quiet ${top}_$corner/$top]
    if {[llength $cells] != 1} {
      problem "${top}_$corner.lib has no cell $top"
      continue
    }
    set pins [bit_names [get_lib_pins -of_objects $cells]]
    same_set "${top}_$corner.lib pins against the LEF" $pins $signal_pins
    puts "${top}_$corner.lib: [llength $pins] pins"
  }
  finish
}

# NETLIST
# One session for each corner, mode and set of constraints: the hand-off SDC of the mode and corner
# (view) or the project's own constraints (project), both with the hand-off netlist and the
# corner's SPEF.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set source $::env(CHECK_CONSTRAINTS)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
puts "netlist: [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# The block's own timing view must show the same ports.
read_liberty $views/${top}_$corner.lib
set ports [bit_names [get_ports *]]
set pins [bit_names [get_lib_pins -of_objects [get_lib_cells ${top}_$corner/$top]]]
same_set "netlist ports against ${top}_$corner.lib" $ports $pins

# PARASITICS
read_spef $views/${top}_$corner.spef
# A driver without parasitics counts only where its net has a load: unconnected outputs
# (adder carries, antenna loads) have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing 0
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1 || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] > 0} {
    incr missing
    set example [string trim $line]
  }
}
puts "[lindex [split $annotation "\n"] 0] $missing with loads."
if {$missing} {
  problem "${top}_$corner.spef leaves $missing loaded nets without parasitics, such as the one driven by $example"
}

# CONSTRAINTS
if {$source eq "view"} {
  read_sdc $views/${top}_${mode}_$corner.sdc
} elseif {$source eq "project"} {
  set ::clock_tree_built 1
  source constraints/rrs_$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  problem "unknown constraints $source"
  finish
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
same_set "clocks of the $mode constraints ($source)" $clocks {core_clk rx_fclk ring_clk tx_fclk}

# SLACK
# The worst path of each group, for setup and for hold. Every section of the report must be read.
proc worst_by_group {delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -format end -group_path_count 1 -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> kind name]} {
      set group [string trim $name]
    } elseif {$group ne "" && [regexp {^(\S+)\s.*\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> end slack]} {
      dict set found $group [list $slack $end]
      set group ""
    }
  }
  if {$group ne ""} {
    problem "the $delay report of group $group has no slack line"
  }
  if {[dict size $found] == 0} {
    problem "the $delay report has no path group"
  }
  return $found
}

foreach {delay kind} {max setup min hold} {
  dict for {group result} [worst_by_group $delay] {
    lassign $result slack end
    puts [format "slack %s %s %s %.4f %s" $kind $mode [string map {" " _} $group] $slack $end]
    if {$slack < 0} {
      problem "$kind slack $slack ns in group $group at $end"
    }
  }
}

# The tx_fclk gate's enable must show both of its checks.
foreach {delay kind} {max setup min hold} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -to [get_pins u_req_tx.launch.fclk_gate/GATE] -format end -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {fclk_gate(?:/GATE)?\s.*\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    problem "no $kind check on u_req_tx.launch.fclk_gate/GATE"
    continue
  }
  puts [format "slack %s %s fclk_gate_enable %.4f u_req_tx.launch.fclk_gate/GATE" $kind $mode $slack]
}
finish
