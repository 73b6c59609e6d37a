# ============================================================================
# check_model_flat.tcl : port timing of the flat block for the model check
# ============================================================================

set check_name check-views-model
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] view_probe.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set corner     [input CHECK_CORNER]
set netlist    [input CHECK_NETLIST]
set spef_file  [input CHECK_SPEF none]
set sdc_file   [input CHECK_SDC]
set sram_lib   [input CHECK_SRAM_LIB]
set out_dir    [input CHECK_OUT]
set library    [dict get [dict create slow $slow_lib fast $fast_lib] $corner]

foreach file [list $tech_lef $cell_lef $sram_lef $netlist $sdc_file $sram_lib $library] {
  if {![file readable $file]} {
    finish FAIL "cannot read $file"
  }
}
file mkdir $out_dir

if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty $library
  read_liberty $sram_lib
  read_verilog $netlist
  link_design $top_module
  if {$spef_file ne "none"} {
    read_spef $spef_file
  }
} message]} {
  finish FAIL "inputs: $message"
}
puts "inputs $netlist, $spef_file, $sdc_file"

# ----------------------------------------------------------------------------
# Probe constraints, with the derates that the model holds
# ----------------------------------------------------------------------------
if {[catch {probe_constraints $sdc_file 1} probe]} {
  finish FAIL "constraints: $probe"
}
set file [open $out_dir/flat.sdc w]
puts $file $probe
close $file
if {[catch {read_sdc $out_dir/flat.sdc} message]} {
  finish FAIL "constraints: $message"
}
set_propagated_clock [all_clocks]
puts "clocks [llength [all_clocks]], ports with a clock [dict size $::port_clocks]"

# ----------------------------------------------------------------------------
# Wrapper that instantiates the block as one cell
# ----------------------------------------------------------------------------
set ports [get_ports *]
set file [open $out_dir/wrapper.v w]
puts $file [wrapper_verilog $top_module $ports]
close $file

# ----------------------------------------------------------------------------
# Slack of every port, and the mean register arrival of each clock
# ----------------------------------------------------------------------------
set file [open $out_dir/flat.txt w]
puts -nonewline $file [port_slacks $ports]

source [file join [file dirname [info script]] clock_arrivals.tcl]
set times [clock_arrivals $clock_gate_pattern *]
foreach clock [dict keys $::clock_periods] {
  set values [list]
  dict for {key arrivals} $times {
    if {[lindex $key 0] eq $clock} {
      lappend values {*}$arrivals
    }
  }
  if {[llength $values] == 0} {
    finish FAIL "no register arrival of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $file [format "insertion %s %.4f" $clock $mean]
  puts [format "clock %-8s registers %6d mean arrival %.3f ns" $clock [llength $values] $mean]
}
close $file
puts "$check_name: flat timing at $corner written to $out_dir"
exit 0
