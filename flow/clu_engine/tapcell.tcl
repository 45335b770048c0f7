# ROWS AROUND MACROS
# IHP needs no tap cells. Rows stop at the macros' keep-out, which is wider
# on the pin edges to leave the macros' Metal2 pins their access.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT_X) -halo_width_y $::env(MACRO_KEEPOUT_Y)
