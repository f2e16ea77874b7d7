# ============================================================================
# timing_classes.tcl
# Setup endpoints near failing, with the parts of each path
# ============================================================================

foreach lib $::env(TC_LIBS) { read_liberty $lib }
read_db $::env(TC_DB)
read_spef $::env(TC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TC_SDC)

set bound $::env(TC_BOUND)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
if {[llength $ends] == 0} { error "no endpoint within $bound ns" }

set out [open $::env(TC_OUT) w]
puts $out [join {endpoint end_master startpoint start_master kind slack arrival \
                 cell_ns wire_ns launch_latency capture_latency skew stages clock_to_output} \t]

proc master_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# Path ends go stale once the timer is asked anything else, so each one is
# read out first and the launch clocks are looked up afterwards
set records {}
foreach end $ends {
    set points [get_property $end points]
    set pins [lmap point $points { get_property $point pin }]
    set times [lmap point $points { get_property $point arrival }]
    # Every arc into a load pin is wire delay, every other arc cell delay
    set cell 0.0
    set wire 0.0
    set stages 0
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set pin [lindex $pins $i]
        set step [expr {[lindex $times $i] - [lindex $times [expr {$i - 1}]]}]
        set direction [get_property $pin direction]
        if {[$pin is_top_level_port]} {
            set load [expr {$direction eq "output"}]
        } else {
            set load [expr {$direction eq "input"}]
        }
        if {$load} {
            set wire [expr {$wire + $step}]
        } else {
            set cell [expr {$cell + $step}]
            incr stages
        }
    }
    if {[$end is_path_delay]} {
        set kind max_delay
    } elseif {[$end is_output_delay]} {
        set kind output
    } elseif {[$end is_gated_clock]} {
        set kind gate
    } else {
        set kind check
    }
    lappend records [list [lindex $pins 0] [lindex $times 0] [$end pin] $kind \
        [expr {[$end slack] * 1e9}] [expr {[$end data_arrival_time] * 1e9}] $cell $wire \
        [expr {[$end target_clk_delay] * 1e9}] $stages]
}
set count [llength $ends]
unset ends

foreach record $records {
    lassign $record first first_time last kind slack arrival cell wire capture stages
    # Skew is the capture clock's arrival less the launch clock's, so that a
    # later capture shows as a gain; a port's launch has none
    # A register's or macro's launch is the clock's arrival at its clock
    # pin, and its clock-to-output time counts as cell delay
    set launch 0.0
    set output_time 0.0
    set skew 0.0
    if {![$first is_top_level_port]} {
        set clock_pins [lmap pin [get_pins -of_objects [$first instance]] {
            if {[get_property $pin lib_pin_name] ni {CLK A_CLK}} continue
            set pin
        }]
        if {[llength $clock_pins] != 1} { error "no clock pin at [get_full_name $first]" }
        set launch [get_property [lindex $clock_pins 0] arrival_max_rise]
        set output_time [expr {$first_time - $launch}]
        set cell [expr {$cell + $output_time}]
        set skew [expr {$capture - $launch}]
    }
    puts $out [join [list [get_full_name $last] [master_of $last] [get_full_name $first] \
        [master_of $first] $kind [format %.4f $slack] [format %.4f $arrival] [format %.4f $cell] \
        [format %.4f $wire] [format %.4f $launch] [format %.4f $capture] [format %.4f $skew] $stages \
        [format %.4f $output_time]] \t]
}
close $out
puts "timing_classes: $count endpoints within $bound ns"
