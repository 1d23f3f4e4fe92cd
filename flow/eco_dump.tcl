# Every port and every pin of the routed database with its net, for the patch generator.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]
foreach bterm [$block getBTerms] {
  puts $out "T [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
}
foreach inst [$block getInsts] {
  puts $out "I [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $out "P [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
close $out
