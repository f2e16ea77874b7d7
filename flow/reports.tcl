# ============================================================================
# reports.tcl
# Constraint check and timing reports of a stage
# ============================================================================

check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $stage_dir/hold_paths.rpt

set report [open $stage_dir/timing.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_design_area >> $stage_dir/timing.rpt
