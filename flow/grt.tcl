# ============================================================================
# grt.tcl
# Global route, repair on routed wires and antenna diodes
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(GRT_DIR)

read_db $::env(CTS_DIR)/$top.odb
source flow/corners.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
source flow/tree_constraints.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity held back by layer: Metal2 carries the pin access of the rows and
# fills first, so it keeps the most in reserve for detailed routing
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations $::env(GRT_ITERATIONS) -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap

# Registers whose D input a data port reaches through buffers. In one session
# with both corners the port budgets count from a register that is near the
# mean arrival at both, which at the fast corner can lie 0.08 ns ahead of the
# mean that sign-off times them from, one corner at a time. Their hold checks
# get extra uncertainty in this repair alone, as the SRAM inputs do.
set port_clock_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set pin [[$iterm getMTerm] getName]
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {$pin eq "D"} {
                        lappend port_clock_pins [string map {[ \[ ] \]} "[$inst getName]/CLK"]
                    }
                } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
}
set port_clock_pins [get_pins [lsort -unique $port_clock_pins]]
puts "Registers behind data inputs with extra hold margin: [llength $port_clock_pins]"

set_clock_uncertainty -hold [expr {$::env(HOLD_MARGIN_SRAM) + 0.05}] $sram_clock_pins
set_clock_uncertainty -hold [expr {$::env(HOLD_MARGIN_PORT) + 0.05}] $port_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_clock_uncertainty -hold $sram_clock_pins
unset_clock_uncertainty -hold $port_clock_pins

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

unset_dont_use $::env(ANTENNA_DIODE)
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

check_power_grid -net VDD -error_file $stage_dir/VDD.rpt
check_power_grid -net VSS -error_file $stage_dir/VSS.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

source flow/reports.tcl

# Guides for the congestion map of the floorplan trials
write_guides $stage_dir/$top.guide
write_def $stage_dir/$top.def
write_db $stage_dir/$top.odb
