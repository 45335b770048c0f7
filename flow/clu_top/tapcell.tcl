# Rows leave the channels and side margins and keep one row off each macro,
# where its pins are; IHP needs no tap cells
set halo_x [expr {$::env(CLU_CHANNEL) / 2.0 + 0.48}]
cut_rows -halo_width_x $halo_x -halo_width_y 3.78 -row_min_width 20
