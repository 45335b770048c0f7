# Rows stay one row off each macro, where its pins are, and nine sites off its
# sides, so that the wells of channel cells keep the kit's NWell and nBuLay
# spacing to the engines' own wells (3.2 um); at three sites every channel
# row broke NW.b1, NBL.c and NBL.d against both engines. Channel rows hold
# repeaters only. IHP needs no tap cells.
cut_rows -halo_width_x 4.32 -halo_width_y 3.78 -row_min_width 14
