# The halo keeps cells off the SRAM pins, and no row shorter than 14 um is
# left beside a macro.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 14
