# LOAD
# One corner of the hand-off views: SDF_VIEWS, SDF_CORNER, SDF_LIBS, SDF_OUT.
foreach name {SDF_VIEWS SDF_CORNER SDF_LIBS SDF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
sta::set_thread_count 1
set top rrs
set views $::env(SDF_VIEWS)
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$::env(SDF_CORNER).spef
# The hand-off SDC, so that the delays come from the same build as the netlist and the SPEF.
read_sdc $views/${top}_func.sdc
set_propagated_clock [all_clocks]

# DELAYS
# The asynchronous set and clear arcs of the flops are off by default and then written as 0 ns,
# which brings every assertion of a reset to the registers behind it up to 1.1 ns early.
set sta_preset_clear_arcs_enabled 1
write_sdf -digits 4 -no_timestamp $::env(SDF_OUT)
puts "sdf: [llength [get_cells *]] cells, corner $::env(SDF_CORNER)"
