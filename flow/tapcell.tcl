# rows are cut 5 um around every macro; the channels keep every row segment
# well over the 14 um that a tap needs
tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x 5 \
    -halo_width_y 5 \
    -row_min_width 14
