# ============================================================================
# place_initial.tcl : first global placement, for scan stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/spares.odb

global_placement -density $place_density

save_stage place_initial
