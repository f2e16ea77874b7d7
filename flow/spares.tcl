# ============================================================================
# spares.tcl
# Spare-cell clusters for metal-only changes
# ============================================================================

# Sourced by scan.tcl ahead of the chain order, so that the spare flops join
# the chains and the scan enable tree, and the clock tree later clocks them.

set spare_pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set spare_row   [expr {round($::env(SPARE_ROW) * $dbu)}]
set core        [$block getCoreArea]

# Macro boxes with their halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# A lattice over the core, half a pitch in from its west edge. Its rows run
# through the middle of each band, since the bands are lower than the pitch
# across, and at the same pitch between them. A site whose cluster would
# reach a macro or its halo is left out.
set spare_height  [expr {round($::env(SPARE_HEIGHT) * $dbu)}]
set spare_pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set spare_first_y [expr {[$core yMin] + round($::env(SPARE_FIRST_Y) * $dbu) - $spare_height / 2}]
set sites {}
for {set y $spare_first_y} {$y + $spare_height < [$core yMax]} {incr y $spare_pitch_y} {
    for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
        set clear 1
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x + $spare_row / 2 >= $x0 && $x - $spare_row / 2 <= $x1
                && $y + $spare_height >= $y0 && $y <= $y1} {
                set clear 0
            }
        }
        if {$clear} {
            lappend sites [list $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# The same mix in every cluster: scan flops with reset, the gates that the
# netlist uses most, and a mux, an XOR and drivers
set spare_mix $::env(SPARE_MIX)

set tie_low  [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_fanout $::env(SPARE_TIE_FANOUT)

set clock_net  [[$block findBTerm clk_core] getNet]
set enable_net [[[[lindex [[$block findNet scan_en] getITerms] 0] getInst] findITerm X] getNet]
set spare_flops {}
set spare_cells {}

# Inputs of one cluster to one tie level, a tie cell for every few pins
proc tie_pins {cluster level pins x y} {
    global block tie_low tie_high tie_fanout spare_cells
    set master [expr {$level ? $tie_high : $tie_low}]
    set output [expr {$level ? "L_HI" : "L_LO"}]
    set kind   [expr {$level ? "tiehi" : "tielo"}]
    set count 0
    for {set i 0} {$i < [llength $pins]} {incr i $tie_fanout} {
        set name "spare_${cluster}_${kind}_$count"
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $i [expr {$i + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spare_cells $tie
        incr count
    }
}

set cluster 0
foreach site $sites {
    lassign $site center_x center_y
    set low_pins  {}
    set high_pins {}

    # Cells in rows of about SPARE_ROW, centred on the site
    set x [expr {$center_x - $spare_row / 2}]
    set y $center_y
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cell $master_name is not in the library"
        }
        for {set i 0} {$i < $count} {incr i} {
            set name "spare_${cluster}_[string map {sg13g2_ ""} $master_name]_$i"
            set inst [odb::dbInst_create $block $master $name]
            if {$x + [$master getWidth] > $center_x + $spare_row / 2} {
                set x [expr {$center_x - $spare_row / 2}]
                incr y [$master getHeight]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]

            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect $clock_net }
                    RESET_B { lappend high_pins $iterm }
                    SCD     { }
                    SCE     { $iterm connect $enable_net }
                    default { lappend low_pins $iterm }
                }
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend spare_flops $inst
            } else {
                lappend spare_cells $inst
            }
        }
    }
    incr y 3780
    tie_pins $cluster 0 $low_pins $center_x $y
    tie_pins $cluster 1 $high_pins $center_x $y
    incr cluster
}

# Spare gates and ties stay as they are through every repair. The flops are
# left free, since the clock tree builder stops at a fixed sink.
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}

puts "Spare clusters: $cluster, [llength $spare_flops] flops, [llength $spare_cells] gates and ties"

# Site list for the report of scan.tcl
set spare_file [open $stage_dir/spare_sites.txt w]
set cluster 0
foreach site $sites {
    lassign $site x y
    puts $spare_file [format "%d %.2f %.2f" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr cluster
}
close $spare_file
