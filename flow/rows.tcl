# Rows around the macros

# Cut the rows in each macro's halo, which also clears the gaps between macros,
# and drop the row pieces left narrower than 20 sites
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width 9.6
