# ============================================================================
# taps.tcl : well taps in every row
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/pins.odb

tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $flush_limit -row_min_height $flush_limit

save_stage taps
