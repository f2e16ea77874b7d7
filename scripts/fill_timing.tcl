# ============================================================================
# fill_timing.tcl
# Routed timing at both corners on one SPEF
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}

read_liberty -corner fast $::env(CELL_LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}

read_verilog $::env(FILL_NETLIST)
link_design $::env(TOP)
read_spef $::env(FILL_TIMING_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Functional mode with the tree built, so that the port budgets count from
# the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set report [open $::env(FILL_TIMING_REPORT) w]
puts $report "spef $::env(FILL_TIMING_SPEF)"
foreach corner {slow fast} {
    puts $report [format "%-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $report

# Worst path, then the worst endpoints, of setup at slow and hold at fast
foreach {check corner suffix} {max slow setup min fast hold} {
    set name $::env(FILL_TIMING_REPORT).$suffix
    report_checks -path_delay $check -scenes $corner -sort_by_slack -group_path_count 1 -digits 3 > $name
    report_checks -path_delay $check -scenes $corner -sort_by_slack -group_path_count 2000 \
        -endpoint_path_count 1 -format end -digits 3 >> $name
}
