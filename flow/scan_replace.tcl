# Every flop except the synchronizer stages becomes its mux-D scan twin (dfrtp becomes sdfrtp and so on),
# keeping its name and connections. The scan data input stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $cell -> base]} {
    continue
  }

  # Synchronizer and reset synchronizer stages stay plain and out of the chains.
  set name [$inst getName]
  if {[regexp {(^|\.)stage[12](\$|$)} [lindex [split $name /] end]]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $cell ($name)"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops, [llength $kept] synchronizer flops kept plain"
foreach name $kept {
  puts "scan: kept $name"
}
