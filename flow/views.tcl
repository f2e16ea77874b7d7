# ============================================================================
# views.tcl
# Abstract and timing view of the routed block
# ============================================================================

set top       $::env(TOP)
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)

read_db $::env(VIEW_DB)

# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the chip level
read_liberty $::env(VIEW_CELL_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
}

# The corner's own parasitics, read ahead of the constraints so that the port
# budgets find the mean clock arrival on the extracted wires, as sign-off does
read_spef $views_dir/${top}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port drivers would be counted into every arc of the model, so the view
# is written from the constraints without them
set view_sdc [open $views_dir/view_$corner.sdc w]
set source [open $::env(VIEW_SDC)]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc

set ::clock_tree_built 1
read_sdc $views_dir/view_$corner.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}
