# ============================================================================
# power_estimate.tcl
# Workload power of an unrouted layout, by group
# ============================================================================

# The activity is that of a sign-off run on the same netlist. Pins that it
# does not name (the tree and repair buffers of this layout) are propagated
# from the clocks and from their drivers.

foreach lib [concat $::env(CELL_LIB_TYP) $::env(MACRO_LIBS_TYP)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ESTIMATE_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source $::env(LAYER_RC)
estimate_parasitics -placement

namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

report_power

set groups [dict create]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match clkbuf* $name] || [string match sg13g2_slgcp* $cell]} {
        set group clock
    } elseif {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
        set group sequential
    } elseif {[string match RM_* $cell]} {
        set group macro
    } else {
        set group combinational
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    dict incr groups "$group count"
    foreach value $power part {internal switching leakage total} {
        if {![dict exists $groups "$group $part"]} { dict set groups "$group $part" 0.0 }
        dict set groups "$group $part" [expr {[dict get $groups "$group $part"] + $value}]
    }
}
foreach group {clock sequential combinational macro} {
    puts [format "GROUP %-14s %6d cells  %8.3f mW  (internal %7.3f, switching %7.3f)" $group \
        [dict get $groups "$group count"] [expr {[dict get $groups "$group total"] * 1e3}] \
        [expr {[dict get $groups "$group internal"] * 1e3}] [expr {[dict get $groups "$group switching"] * 1e3}]]
}
