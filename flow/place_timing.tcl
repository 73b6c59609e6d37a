# ============================================================================
# place_timing.tcl : timing-driven global placement of the scan netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/scan_stitch.odb
load_timing

global_placement -timing_driven -routability_driven -density $place_density

save_stage place_timing
