# ============================================================================
# finish.tcl
# Extraction, routed timing and the database for sign-off
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(FINISH_DIR)

read_db $::env(REPAIR_DIR)/$top.odb
source flow/corners.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/tree_constraints.tcl

# ----------------------------------------------------------------------------
# Checks of the routed database
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD -error_file $stage_dir/VDD.rpt
check_power_grid -net VSS -error_file $stage_dir/VSS.rpt
check_antennas -report_file $stage_dir/antenna.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v

# ----------------------------------------------------------------------------
# Routed timing at the layout period
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef
puts [format "Routed setup slack at the slow corner: %.3f ns" [worst_slack -max -corner slow]]

source flow/reports.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

# ----------------------------------------------------------------------------
# Routed timing of the slower grades
# ----------------------------------------------------------------------------

# Each grade's clock on the same wires, from a copy of the base constraints
# at its period
foreach {grade period} [list faster $::env(FASTER_PERIOD) base 8.70] {
    set sdc [open $stage_dir/$grade.sdc w]
    set source [open $::env(SDC_BASE)]
    puts $sdc [string map [list 8.70 $period] [read $source]]
    close $source
    close $sdc
    read_sdc $stage_dir/$grade.sdc
    set_propagated_clock [all_clocks]

    set report [open $stage_dir/timing_$grade.rpt w]
    foreach corner {slow fast} {
        puts $report [format "%-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f  at %s ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $period]
    }
    close $report
    report_checks -path_delay max -group_path_count 20 -digits 3 > $stage_dir/setup_paths_$grade.rpt
}

# Back to the base clock for the checks at the end of the run
source flow/tree_constraints.tcl
