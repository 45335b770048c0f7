# Rows stay one row off each macro, where its pins are, and three sites off its
# sides; channel rows hold repeaters only. IHP needs no tap cells.
cut_rows -halo_width_x 1.44 -halo_width_y 3.78 -row_min_width 14
