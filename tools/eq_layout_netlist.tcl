# ============================================================================
# eq_layout_netlist.tcl : logic netlist of a layout database
# ============================================================================

read_db $::env(EQ_LAYOUT_DB)

# ----------------------------------------------------------------------------
# Cells without logic
# ----------------------------------------------------------------------------
# Taps, fill and decap cells have supply pins alone and no function for the
# comparison, so they are left out. Antenna diodes keep their signal pin and
# stay in.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set removed 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] in $physical_only} {
        incr removed
    }
}
puts "physical-only instances left out: $removed"

write_verilog -remove_cells $physical_only $::env(EQ_LAYOUT_NETLIST)
