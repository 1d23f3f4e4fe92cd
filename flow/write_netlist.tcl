read_db $::env(STAGE_ODB)
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__decap_*} $::env(STAGE_NETLIST)
