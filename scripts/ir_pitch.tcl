# ============================================================================
# ir_pitch.tcl
# Static IR drop of the routed block against the chip's rail pitch
# ============================================================================

set ir_dir $::env(IR_DIR)
set pitch  $::env(IR_PITCH)
set supply 1.20

# The chip's rails of each net repeat every pitch, VDD at half a pitch from
# the block's south edge and VSS a further half pitch on, so that the plan's
# 150 um gives the feed points of the sign-off configuration
set first_rail [dict create VDD [expr {$pitch / 2.0}] VSS $pitch]

# ----------------------------------------------------------------------------
# Design and instance power
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Power of every instance from the workload's power report, so that only the
# feed points differ from sign-off's analysis. A negative total (a diode's
# leakage against its internal power) counts as none. No Liberty is read,
# because with timing views loaded the analysis no longer matched sign-off's
# figure at the plan's pitch.
set power {}
set file [open $::env(IR_POWER)]
set header [split [gets $file] "\t"]
set name_column  [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
    error "$::env(IR_POWER) has no instance and total_w columns"
}
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set power [lindex $fields $name_column] [expr {max(0.0, [lindex $fields $total_column])}]
}
close $file

set total 0.0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} {
        lappend missing $name
        continue
    }
    set watts [dict get $power $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
if {[llength $missing]} {
    error "[llength $missing] instances have no power, the first [lindex $missing 0]"
}
puts [format "Instance power: %.2f mW over %d instances" [expr {1000 * $total}] [llength [$block getInsts]]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The chip's rails are 10 um wide, and a feed point is the overlap of a rail
# and a strap. Where no TopVia1 lies under that overlap, the feed is stretched
# along the strap to the nearest one, because the analysis joins a feed only
# to strap metal with a via below it and otherwise falls back to a bump
# pattern of its own. The few um of strap added carry next to no resistance.
set rail_width 10.0

# Feed boxes of a net in database units, by point "x y" in um
proc feed_boxes {net first pitch rail_width} {
    set dbu [[ord::get_db_block] getDefUnits]
    set half_rail [expr {round($rail_width * $dbu / 2)}]
    set margin [expr {$dbu / 2}]

    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                if {[[$via getTopLayer] getName] eq "TopMetal1"} {
                    lappend vias [list [expr {([$wire xMin] + [$wire xMax]) / 2}] \
                        [expr {([$wire yMin] + [$wire yMax]) / 2}]]
                }
            } elseif {[[$wire getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }

    set boxes {}
    foreach strap $straps {
        lassign $strap x1 low x2 high
        set column {}
        foreach via $vias {
            lassign $via via_x via_y
            if {$x1 <= $via_x && $via_x <= $x2} {
                lappend column $via_y
            }
        }
        set x [format "%.2f" [expr {($x1 + $x2) / 2.0 / $dbu}]]
        if {![llength $column]} {
            error "the TopMetal1 strap at x = $x um has no TopVia1"
        }
        for {set y_um $first} {$y_um * $dbu <= $high} {set y_um [expr {$y_um + $pitch}]} {
            set y [expr {round($y_um * $dbu)}]
            if {$y < $low} {
                continue
            }
            set y1 [expr {$y - $half_rail}]
            set y2 [expr {$y + $half_rail}]
            set nearest [lindex [lsort -integer -command [list apply {{y a b} {
                expr {abs($a - $y) - abs($b - $y)}
            }} $y] $column] 0]
            if {$nearest < $y1} {
                set y1 [expr {$nearest - $margin}]
            } elseif {$nearest > $y2} {
                set y2 [expr {$nearest + $margin}]
            }
            dict set boxes [format "%s %.2f" $x $y_um] [list $x1 $y1 $x2 $y2]
        }
    }
    return $boxes
}

# Sign-off's own feed points, from its configuration
proc configured_points {path name} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp "\nsources\\.$name = \\\[(.*?)\n\\\]" $text -> body]} {
        error "$path has no sources.$name"
    }
    set points {}
    foreach {all layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $body] {
        lappend points [format "%.2f %.2f" $x $y]
    }
    return [lsort -unique $points]
}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# Both rails get their voltage ahead of either analysis, since the analysis of
# the ground net needs the supply's
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $ir_dir/ir_$pitch.rpt w]
puts $report [format "%-4s %6s %7s %9s %9s %9s %9s" net pitch sources worst_mv worst_pct mean_mv power_mw]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set ground [expr {[$net getSigType] eq "GROUND"}]
    set boxes [feed_boxes $net [dict get $first_rail $name] $pitch $rail_width]
    set points [lsort [dict keys $boxes]]
    if {[llength $points] == 0} {
        error "no rail crosses a TopMetal1 strap of $name"
    }

    # At the plan's pitch of 150 um the points must be sign-off's, so that the
    # analysis can be held to its figures
    if {[info exists ::env(IR_CONFIG)] && $pitch == 150} {
        set configured [configured_points $::env(IR_CONFIG) $name]
        if {$configured ne $points} {
            error "the $name feed points at 150 um differ from sources.$name of $::env(IR_CONFIG)"
        }
    }

    # The analysis feeds a net over all of its pins. The pin shapes therefore
    # become plain strap metal, and the feed boxes become the pin.
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set bterm [lindex [$net getBTerms] 0]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach other [$net getBTerms] {
        foreach bpin [$other getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bpin [odb::dbBPin_create $bterm]
    dict for {point box} $boxes {
        odb::dbBox_create $bpin $layer {*}$box
    }
    $bpin setPlacementStatus FIRM

    analyze_power_grid -net $name -voltage_file $ir_dir/${name}_$pitch.voltage.csv

    # Worst and mean drop over the instance pins of the net
    set worst 0.0
    set sum 0.0
    set count 0
    set file [open $ir_dir/${name}_$pitch.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set pin_voltage [lindex [split $line ,] end]
        set drop [expr {$ground ? $pin_voltage : $supply - $pin_voltage}]
        set worst [expr {max($worst, $drop)}]
        set sum [expr {$sum + $drop}]
        incr count
    }
    close $file
    if {$count == 0} {
        error "the analysis of $name gave no pin voltage"
    }

    puts $report [format "%-4s %6.0f %7d %9.3f %9.3f %9.3f %9.2f" $name $pitch [llength $points] \
        [expr {1000 * $worst}] [expr {100 * $worst / $supply}] [expr {1000 * $sum / $count}] [expr {1000 * $total}]]
}
close $report

set report [open $ir_dir/ir_$pitch.rpt]
puts [read $report]
close $report
