# ============================================================================
# round1.tcl
# 120 MHz timing ECO, round 1, on the signed-off 115 MHz block
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(ECO_DIR)

read_db $::env(ECO_START)/$top.odb
source flow/corners.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SDC_FUNC is the 8.33 ns copy of the functional constraints here
source flow/tree_constraints.tcl

# Sign-off's own parasitics of the start layout, so that the round repairs
# what sign-off timing at 8.33 ns shows and nothing else
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

proc timing_line {label} {
    format "%-6s setup wns %7.3f tns %9.3f (slow)  hold wns %7.3f tns %9.3f (fast)" $label \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]
}

set summary [open $stage_dir/round1.rpt w]
puts $summary "Round 1 at $::env(FASTER_PERIOD) ns, setup margin $::env(SETUP_MARGIN) ns, hold margin 0"
puts $summary [timing_line before]

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup below the flow's margin is repaired. Hold does not depend on the
# period, and the 115 MHz layout was repaired with margin, so only a hold
# miss on sign-off's parasitics is. The repair runs only where one is shown,
# since it also pads endpoints that meet hold narrowly.
set repaired 0
if {[worst_slack -max -corner slow] < $::env(SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_gate_cloning
    set repaired 1
}
if {[worst_slack -min -corner fast] < 0.0} {
    repair_timing -hold -hold_margin 0.0
    set repaired 1
}

set added   {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}

# ----------------------------------------------------------------------------
# Placement and wires of the changed cells
# ----------------------------------------------------------------------------

set moved {}
if {$repaired} {
    # Only new and resized cells may move: the rest is locked around
    # legalization and set back to placed after it
    set changed [concat $added $resized]
    remove_fillers
    global_route -start_incremental

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            lassign [dict get $start_cells $name] master x y
            if {[list $x $y] ne [$inst getLocation]} {
                lappend moved $name
            }
        }
    }

    # New wires for every net on a changed or moved cell
    foreach name [concat $changed $moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental

    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route \
        -bottom_routing_layer Metal1 \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -output_drc           $stage_dir/violations.rpt \
        -verbose              1
    estimate_parasitics -global_routing
}

puts $summary [format "added %d, resized %d, moved %d of %d instances" \
    [llength $added] [llength $resized] [llength $moved] [dict size $start_cells]]
if {!$repaired} {
    puts $summary "No path needs repair at these margins, so the round changes nothing"
} else {
    puts $summary [timing_line after]
    puts $summary "Timing after the round is from estimated wires; sign-off times the routed round"
}
close $summary

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

check_placement -verbose
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
