# ============================================================================
# pdn.tcl
# Power grid on Metal5 and TopMetal1, with the SRAM grids
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(PDN_DIR)

read_db $::env(FLOORPLAN_DIR)/$top.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_llx   [expr {double([$core xMin]) / $dbu}]

# Widths, gaps within a pair and pitches
set top_width   6.00
set top_gap     4.00
set top_pitch   [expr {20 * $row_height}]
set band_width  1.20
set band_pitch  [expr {40 * $row_height}]
set band_gap    [expr {$band_pitch / 2.0 - $band_width}]

# The rows in the channel through the macro rows are only 20 um wide, and
# TopMetal1 straps at an even spacing would leave some of them without a strap
# of one net. Each VDD and VSS strap therefore stands close to its partner, and
# one pair is centered on the channel.
set channel {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box dx] < 60 * $dbu && [$box xMin] > [$core xMin]} {
        lappend channel [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set channel [lsort -unique -real $channel]
if {[llength $channel] != 1} {
    error "[llength $channel] channels through the macro rows, where the grid expects one"
}
set top_offset [expr {fmod($channel - ($top_width + $top_gap) / 2.0 - $core_llx, $top_pitch)}]

# Metal5 straps over the bands run along the middle of a cell row. A strap close
# to a rail leaves no room for the rail's stacked vias to TopMetal1, and the
# grid builder stops on a rail that is left unfed.
set band_offset [expr {4.5 * $row_height}]

puts [format "TopMetal1 pairs every %.2f um from x = %.2f um, one on the channel at x = %.2f um" \
    $top_pitch [expr {$core_llx + $top_offset}] $channel]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps run north to south over the whole block and are its supply
# pins. The rails reach them by stacked vias of four cuts a layer, which leave
# most of the Metal2 and Metal4 tracks under a strap free. The Metal5 straps
# run along the rails, so they join TopMetal1 only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width $band_width -pitch $band_pitch \
    -offset $band_offset -spacing $band_gap
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
    -offset $top_offset -spacing $top_gap

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins run north to south on Metal4 (VDD! over the periphery,
# VDDARRAY! over the array, VSS! over both), so Metal5 straps cross all of them
# at a pitch short enough to land on the periphery's 38 um of VDD!
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.40 -pitch 20.16 -offset 3.0 -spacing 7.68

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------

# Every supply pin of every cell and macro is on the net of its kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are not on a supply net"
}

check_power_grid -net VDD -floorplanning -error_file $stage_dir/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $stage_dir/VSS.rpt

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The chip's TopMetal2 rails cross the block east to west, each net every
# 150 um and VSS 75 um above VDD. Each crossing with a TopMetal1 pin of the
# same net is a feed point of the drop analysis.
set rail_pitch 150.0
set rail_first {VDD 75.0 VSS 150.0}
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

set feed_file [open $stage_dir/feed_points.toml w]
dict for {net_name first_y} $rail_first {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }

    puts $feed_file "sources.$net_name = \["
    set count 0
    for {set y $first_y} {$y < $die_height} {set y [expr {$y + $rail_pitch}]} {
        set points {}
        foreach strap [lsort -real -index 0 $straps] {
            lassign $strap x y_min y_max
            if {$y_min <= $y && $y <= $y_max} {
                lappend points [format {["TopMetal1", %7.2f, %7.2f]} $x $y]
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        puts $feed_file [format "    # rail at y = %.2f" $y]
        for {set i 0} {$i < [llength $points]} {incr i 4} {
            puts $feed_file "    [join [lrange $points $i [expr {$i + 3}]] {, }],"
        }
        incr count [llength $points]
    }
    puts $feed_file "\]"
    if {$count == 0} {
        error "no TopMetal2 rail of $net_name crosses a TopMetal1 pin of its net"
    }
    puts "Feed points of $net_name: $count"
}
close $feed_file

write_db $stage_dir/$top.odb
