# LOAD
# One session for each view, as make calls it, with VIEW_KIND:
#   spef     OpenROAD: the final DEF (VIEW_DEF, VIEW_LEFS), extracted with VIEW_RCX and the cut
#            resistances of VIEW_CUT_LEF, written as the corner's SPEF
#   model    the router: the final database (VIEW_DB) with the corner's SPEF, timing model
#   sdc      OpenROAD: the final DEF with the corner's SPEF, the mode's constraints written out flat
#   netlist  the router: the final database, netlist and abstract
# Every kind takes VIEW_LIBS, VIEW_NAME (corner, or mode and corner) and VIEW_DIR.
set needed {VIEW_KIND VIEW_LIBS VIEW_NAME VIEW_DIR}
switch -- [expr {[info exists ::env(VIEW_KIND)] ? $::env(VIEW_KIND) : ""}] {
  spef {lappend needed VIEW_DEF VIEW_LEFS VIEW_RCX VIEW_CUT_LEF}
  model {lappend needed VIEW_DB VIEW_SDC VIEW_SPEF}
  sdc {lappend needed VIEW_DEF VIEW_LEFS VIEW_SDC VIEW_SPEF}
  netlist {lappend needed VIEW_DB}
  default {
    puts "ERROR: VIEW_KIND must be spef, model, sdc or netlist"
    exit 2
  }
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set top rrs
set kind $::env(VIEW_KIND)
set out $::env(VIEW_DIR)
file mkdir $out
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {$kind in {spef sdc}} {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_DEF)
} else {
  read_db $::env(VIEW_DB)
}

# Lines that source other files are read in place, and set_driving_cell lines
# are left out when the view is a timing model, because the model would count
# the port's driving cell into every arc.
proc flat_sdc {path keep_drivers} {
  set lines {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && [file exists $file] && [string match "constraints/*" $file]} {
      lappend lines {*}[flat_sdc $file $keep_drivers]
    } elseif {!$keep_drivers && [regexp {^\s*set_driving_cell\s} $line]} {
      lappend lines "# driving cell left out of the timing model: [string trim $line]"
    } else {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

# The L of the die: its polygon, or the box less the obstruction that fills a
# corner of it (the notch).
proc die_outline {} {
  set block [ord::get_db_block]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  if {[llength $points] > 4} {
    return $points
  }
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set notch ""
  set best 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$area > $best && [$box xMax] == $x1 && [$box yMax] == $y1} {
      set best $area
      set notch $box
    }
  }
  if {$notch eq ""} {
    return $points
  }
  set nx [$notch xMin]
  set ny [$notch yMin]
  return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $ny] [list $nx $ny] [list $nx $y1] [list $x0 $y1]]
}

set ::clock_tree_built 1
if {$kind eq "spef"} {
  # PARASITICS
  # The platform's technology LEF gives the cuts no resistance. They take the kit's nominal values,
  # as the sign-off's extraction does.
  set handle [open $::env(VIEW_CUT_LEF)]
  set cuts 0
  set layer ""
  set cut 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        puts "ERROR: cut layer $layer of $::env(VIEW_CUT_LEF) is not in the technology"
        exit 1
      }
      $tech_layer setResistance $ohms
      puts "cut $layer: $ohms ohm"
      incr cuts
    }
  }
  close $handle
  if {$cuts == 0} {
    puts "ERROR: no cut resistance found in $::env(VIEW_CUT_LEF)"
    exit 1
  }

  define_process_corner -ext_model_index 0 $::env(VIEW_NAME)
  extract_parasitics -ext_model_file $::env(VIEW_RCX)
  write_spef $out/${top}_$::env(VIEW_NAME).spef
  exit 0
}

if {$kind eq "model"} {
  # TIMING MODEL
  set model_sdc $out/${top}_$::env(VIEW_NAME)_model.sdc
  set handle [open $model_sdc w]
  puts $handle [join [flat_sdc $::env(VIEW_SDC) 0] "\n"]
  close $handle
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  write_timing_model -library_name ${top}_$::env(VIEW_NAME) -cell_name $top $out/${top}_$::env(VIEW_NAME).lib
  exit 0
}

if {$kind eq "sdc"} {
  # MODE CONSTRAINTS
  # Port budgets count from the register whose clock arrival is nearest the mean at this corner, so
  # each corner gets a file of its own, written with its Liberty and routed wires as the sign-off
  # times that corner.
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/${top}_$::env(VIEW_NAME).sdc
  exit 0
}

# NETLIST
# Cells without a Liberty view (fill and tap cells) are left out, so that the netlist links
# against the kit's Liberty alone with no black box.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/${top}.v
puts "netlist: cells of [join $physical {, }] left out"

# ABSTRACT
# The abstract covers the bounding box; its obstructions are cut back to the
# L of the die, so that the notch stays free for the transceiver.
set block [ord::get_db_block]
set points {}
foreach point [die_outline] {
  lappend points [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]
}
set box [$block getDieArea]
set width [ord::dbu_to_microns [$box xMax]]
set height [ord::dbu_to_microns [$box yMax]]
write_abstract_lef -bloat_occupied_layers $out/${top}_box.lef
set handle [open $out/${top}_box.lef]
set lines {}
set cuts 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
    set line "${indent}POLYGON [join $points { }] ;"
    incr cuts
  }
  lappend lines $line
}
close $handle
set text [join $lines "\n"]
if {$cuts == 0} {
  puts "ERROR: no full-die obstruction found in the abstract"
  exit 1
}
set handle [open $out/${top}.lef w]
puts -nonewline $handle $text
close $handle
file delete $out/${top}_box.lef
puts "abstract: $cuts obstructions cut to the outline of [expr {[llength $points] / 2}] corners"
