# gatesyn tools/synth.tcl OUT_DIR TOP SDC RTL_FILES..
lassign $argv out_dir top sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner comes first and sets the units; the SRAM views come last.
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# Scan flops are swapped in after the floorplan, so synthesis uses none. Enable flops would become
# sedfxtp there, which costs twice the scan mux delay.
set_dont_use {*probe* *lpflow* *__sdf* *__sedf* *__edf* *__dlx* *__dlr*}

# REGISTERS
# Registers keep their names and polarity and are neither joined nor dropped when constant, so the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# RTL_DEFINES selects the level's configuration, such as its link count.
set define_options {}
foreach define [split [string trim $::env(RTL_DEFINES)]] {
  if {$define ne ""} {
    lappend define_options -define $define
  }
}
read_rtl -top $top {*}$define_options {*}$rtl_files
link_design $top

# Kit cells placed in the RTL (clock gates, forwarded-clock launch) stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
