# ============================================================================
# repair.tcl : design and setup repair, detailed placement, reports
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/place_timing.odb
load_timing
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair with the restricted cell list
# ----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a
# site free on both sides.
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_file $results/repair_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage repair
