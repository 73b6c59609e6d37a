# ============================================================================
# views.tcl : hand-off abstract, timing models and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set views $::env(PNR_VIEWS)
set view $::env(PNR_VIEW)
set view_sdc_dir $::env(PNR_VIEW_SDC)
read_db $results/final.odb

# ----------------------------------------------------------------------------
# Abstract, constraints as timed, netlists
# ----------------------------------------------------------------------------
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef

  read_liberty $slow_lib
  read_liberty $::env(PNR_SRAM_LIB)
  set ::clock_tree_built 1
  read_sdc -mode func  $::env(PNR_SDC)
  read_sdc -mode shift $::env(PNR_SDC_SHIFT)
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $views/${top_module}_$mode.sdc
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output times. The constraints are a copy without driving cells,
# which the model would otherwise count into every arc.
set corners [dict create \
  slow [list $slow_lib ss_100C_1v60 max] \
  fast [list $fast_lib ff_n40C_1v95 min]]
lassign [dict get $corners $view] library corner_name side

read_liberty $library
read_liberty $::env(PNR_SRAM_LIB)
read_spef $results/final_$side.spef
set ::clock_tree_built 1
read_sdc $view_sdc_dir/[file tail $::env(PNR_SDC)]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top_module}_$corner_name -cell_name $top_module \
  $views/${top_module}_$corner_name.lib
