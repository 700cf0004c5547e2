# rows are cut 5 um round each macro before the taps go in, so no cell lands in the halo and the
# row pieces left beside a macro get taps at their own ends; pieces too short for a tap are dropped
cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 14.0
