# Cut rows under each macro and its 20 um halo before the taps go in.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 20 -halo_width_y 20
