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

set_clock_uncertainty -hold [expr {$::env(HOLD_MARGIN_SRAM) + 0.05}] $sram_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_clock_uncertainty -hold $sram_clock_pins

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
