# ============================================================================
# sdc_slacks.tcl
# Worst slack by port group, corner and side
# ============================================================================

# Port groups by pattern, as the constraints group them
set slack_groups {
    pixel_in     {input  pix_*}
    axi_in       {input  m_axi_*}
    axi_out      {output m_axi_*}
    register_in  {input  reg_*}
    register_out {output reg_*}
    irq_out      {output irq_*}
    test_in      {input  scan_*}
    test_out     {output scan_*}
    reset_in     {input  rst_*}
}

# One line a figure: corner, side, group and slack in ns. A group without a
# timed path has no line, so two sets of constraints that time different
# paths differ in their lines too.
proc write_slacks {path corners} {
    set file [open $path w]
    foreach corner $corners {
        foreach side {max min} {
            puts $file [format "%-5s %s %-12s %9.4f" $corner $side all \
                [worst_slack -$side -corner $corner]]
            foreach {group selection} $::slack_groups {
                lassign $selection direction pattern
                set ports [get_ports -quiet -filter "direction == $direction" $pattern]
                if {[llength $ports] == 0} {
                    error "no $direction port matches $pattern"
                }
                set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
                set ends [find_timing_paths $from_to $ports -path_delay $side \
                    -corner $corner -group_path_count 1]
                set worst {}
                foreach end $ends {
                    set slack [get_property $end slack]
                    if {$worst eq {} || $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst ne {}} {
                    puts $file [format "%-5s %s %-12s %9.4f" $corner $side $group $worst]
                }
            }
        }
    }
    close $file
}
