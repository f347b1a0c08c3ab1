# Rows stop at each macro keep-out

set keepout $::env(SRAM_KEEPOUT)
cut_rows -halo_width_x $keepout -halo_width_y $keepout
