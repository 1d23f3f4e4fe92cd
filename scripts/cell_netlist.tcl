read_db $::env(RRS_DB)
set block [ord::get_db_block]
set out [open $::env(RRS_NETLIST) w]

# CELLS
# Taps and fill carry no function and are only counted.
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__(fill|tapvpwrvgnd|decap)} [$master getName]]} {
    incr skipped
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]:[$iterm getIoType]:[$net getName]"
  }
  puts $out "C\t[$inst getName]\t[$master getName]\t[$master getType]\t[join $pins { }]"
}
puts $out "S\t$skipped"
close $out
