# SUPPLY NETS
# The SRAM supplies vccd1 and vssd1 join the core's VDD and VSS.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails under the rows, met4 straps across them and met5 straps on top, which are the block's
# supply pins. Straps stop at the notch and at the SRAMs, whose met4 they would short.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The core's met5 straps run across each SRAM and are dropped onto its met4 supply pins at both edges.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}
