# ============================================================================
# tree_constraints.tcl
# Constraints read again once the clock trees stand
# ============================================================================

# Port budgets follow the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Inputs that no cell reads (the two top pixel bits, the two low address
# bits) lose their delays in the layout sessions: against a reference pin the
# timer lists them as unconstrained ends
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        set clock [expr {[string match reg_* $name] ? "clk_reg" : "clk_core"}]
        unset_input_delay -clock $clock [get_ports [string map {[ \[ ] \]} $name]]
    }
}

# SRAM clock pins, whose hold checks get extra margin in repair
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins "[$inst getName]/A_CLK"
    }
}
set sram_clock_pins [get_pins $sram_clock_pins]
