source [file join [file dirname [info script]] load_corner.tcl]

# PATCH CELLS
# Every cell that the functional ECO added, by the names that its stages give them.
set patch {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(RRS_PATCH_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      lappend patch [get_cells -quiet [$inst getName]]
      break
    }
  }
}
set patch [concat {*}$patch]
if {[llength $patch] == 0} {
  puts "ERROR: no cell of the patch found"
  exit 2
}

# WORST PATHS THROUGH THE PATCH
# Setup and hold, the worst path through any patch cell and the worst path that ends at one.
report_line "Corner $::env(RRS_CORNER), mode $::env(RRS_MODE), [llength $patch] patch cells"
report_line ""
set rows {}
set status 0
foreach kind {max min} {
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  foreach {what option} [list through -through ending -to] {
    if {$what eq "ending"} {
      set pins [get_pins -quiet -of_objects $patch -filter "direction == input"]
      set paths [find_timing_paths -path_delay $kind -to $pins -sort_by_slack -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $kind -through $patch -sort_by_slack -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts "ERROR: no $check path $what a patch cell"
      exit 2
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack < 0} {
      set status 1
    }
    lappend rows [list $check "$what a patch cell" [format "%.3f" $slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
table {check paths slack_ns startpoint endpoint} $rows
report_line [expr {$status ? "Verdict: MISS, a path through the patch fails." : "Verdict: PASS."}]
write_report $::env(RRS_REPORT)
exit $status
