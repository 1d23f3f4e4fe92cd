# Taps every 14 um keep every cell within the kit's 15 um of a tap; rows are cut clear of the SRAMs.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2
