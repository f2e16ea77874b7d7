# ============================================================================
# floorplan.tcl
# Scan flops, outline, macro rows, keep-outs and pins
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(FLOORPLAN_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source flow/libraries.tcl

read_verilog $::env(SYNTH_DIR)/$top.v
link_design $top
read_sdc $::env(SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop becomes its scan twin with the enable on scan_en. Until the
# chains are stitched after placement, each scan input reads the flop's own
# output, so a shift holds the state.
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name   [$inst getName]
    set twin   [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set pins   {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[dict exists $pins Q]} {
        [$scan_flop findITerm SCD] connect [dict get $pins Q]
    } else {
        [$scan_flop findITerm SCD] connect [dict get $pins Q_N]
    }
}
puts "Scan flops: [llength $flops]"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# Die and core are fixed figures; the utilization follows from them
lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

initialize_floorplan -site [$site getName] -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

puts [format "Outline: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' grid: 0.48 um across vertical layers, 0.42 um along
# horizontal ones, in place of the platform's pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# One macro of the given cell and instance name, which must exist once
proc find_macro {cell_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $cell_pattern [$master getName]] \
                && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name_pattern of $cell_pattern: [llength $found] instances found"
    }
    return [lindex $found 0]
}

# Rows from the south edge up. R0 has the pins on the south edge and MX on the
# north edge, so each band is faced by the pins of the rows on both sides.
#   row  orientation  west of the channel                east of the channel
set macro_rows {
    1    MX   {*_512x32_* *u_lb0.* *_512x32_* *u_lb1.*}   {*_512x32_* *u_lb2.*}
    2    R0   {*_512x32_* *u_lb3.* *_512x32_* *u_lb4.*}   {*_512x32_* *u_lb5.* *_256x32_* *u_colsum.*}
    3    MX   {*_512x64_* *u_cur0.*}                      {*_512x64_* *u_cur1.*}
    4    R0   {*_512x64_* *u_sb0.*}                       {*_512x64_* *u_sb1.*}
    5    MX   {*_512x64_* *u_win0.*}                      {*_512x64_* *u_win1.*}
    6    R0   {*_512x64_* *u_win2.*}                      {*_512x64_* *u_win3.*}
}

set halo       $::env(MACRO_HALO)
set pin_halo   $::env(MACRO_PIN_HALO)
set channel    $::env(MACRO_CHANNEL)

# Row widths and heights
set west_width 0.0
set row_height_sum 0.0
foreach {row orient west east} $macro_rows {
    set width  0.0
    set height 0.0
    foreach {cell name} $west {
        set master [[find_macro $cell $name] getMaster]
        set width  [expr {$width + double([$master getWidth]) / $dbu + 2 * $halo}]
        set height [expr {max($height, double([$master getHeight]) / $dbu)}]
    }
    foreach {cell name} $east {
        set master [[find_macro $cell $name] getMaster]
        set height [expr {max($height, double([$master getHeight]) / $dbu)}]
    }
    set west_width [expr {max($west_width, $width - 2 * $halo)}]
    dict set heights $row $height
    set row_height_sum [expr {$row_height_sum + $height}]
}

# Rows 2 and 3, and rows 4 and 5, stand back to back, one cell row apart so
# that the supply pins of unlike macros never touch
set back_gap    $row_height
# Band B carries the background lanes and most of the traffic to the column,
# so it takes a larger share of the height than bands A and C
set band_room [expr {$core_height - $row_height_sum - 2 * $back_gap}]
foreach row {1 3 5} share $::env(BAND_SHARES) {
    set height [expr {floor($band_room * $share / $row_height) * $row_height}]
    dict set band_heights $row $height
}
dict set band_heights 3 [expr {$band_room - [dict get $band_heights 1] - [dict get $band_heights 5]}]

# A second channel runs along the west edge, so that bands A and B also meet
# west of the rows and not only through the channel and the east column
set channel_llx [expr {$core_llx + $::env(WEST_CHANNEL) + $west_width}]
set channel_urx [expr {$channel_llx + $channel}]

# The pin edges of rows 2 to 5 lie on the global-route grid, so that no
# gcell along a pin face is partly closed by the macro. Such gcells were
# the last overflow of the trials. Rows 1 and 6 stay on the core edges.
set gcell $::env(GCELL)
set row_y [dict create]
set y $core_lly
foreach {row orient west east} $macro_rows {
    set height [dict get $heights $row]
    if {$row == 6} {
        set y [expr {$core_ury - $height}]
    } elseif {$row != 1 && $orient eq "R0"} {
        set y [expr {round($y / $gcell) * $gcell}]
    } elseif {$row != 1} {
        set y [expr {ceil(($y + $height) / $gcell) * $gcell - $height}]
    }
    dict set row_y $row $y
    set y [expr {$y + $height}]
    if {$row in {1 3 5}} {
        set y [expr {$y + [dict get $band_heights $row]}]
    } else {
        set y [expr {$y + $back_gap}]
    }
}
foreach {lower upper} {1 2 3 4 5 6} {
    set bottom [expr {[dict get $row_y $lower] + [dict get $heights $lower]}]
    dict set bands $lower [list $bottom [dict get $row_y $upper]]
    dict set band_heights $lower [expr {[dict get $row_y $upper] - $bottom}]
    if {[dict get $band_heights $lower] < 150.0} {
        error [format "bands of %.1f um leave no room for the logic between the macro rows" \
            [dict get $band_heights $lower]]
    }
}

set row_east_edge 0.0
set pockets {}
foreach {row orient west east} $macro_rows {
    set y [dict get $row_y $row]

    set x $channel_llx
    foreach {name cell} [lreverse $west] {
        set inst  [find_macro $cell $name]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set x     [expr {$x - $width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set x     [expr {$x - 2 * $halo}]
    }
    if {$x + $halo > $core_llx + $row_height} {
        lappend pockets [list $core_llx $y [expr {$x + $halo}] [expr {$y + [dict get $heights $row]}]]
    }

    set x $channel_urx
    foreach {cell name} $east {
        set inst   [find_macro $cell $name]
        set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        if {$height < [dict get $heights $row]} {
            lappend pockets [list [expr {$x - $halo}] [expr {$y + $height}] \
                [expr {$x + $width + $halo}] [expr {$y + [dict get $heights $row]}]]
        }
        set x     [expr {$x + $width + 2 * $halo}]
    }
    set row_east_edge [expr {max($row_east_edge, $x - $halo)}]
    dict set row_ends $row [expr {$x - $halo}]
}

# A row that ends short of the column by less than the corridor width leaves a
# strip that carries the vertical wires between the bands along the column
foreach {row orient west east} $macro_rows {
    set gap [expr {$row_east_edge - [dict get $row_ends $row]}]
    if {$gap > $row_height && $gap < $::env(EAST_CORRIDOR)} {
        lappend pockets [list [dict get $row_ends $row] [dict get $row_y $row] \
            [expr {$row_east_edge + $halo}] [expr {[dict get $row_y $row] + [dict get $heights $row]}]]
    }
}

# ----------------------------------------------------------------------------
# Macro check
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 15} {
    error "[llength $macros] macros in the netlist, the macro rows hold 15"
}

set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        error "[$inst getName] is turned [$inst getOrient]; only R0 and MX face a band"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set apart [expr {[$box xMax] <= [[$other getBBox] xMin] || [[$other getBBox] xMax] <= [$box xMin]
                         || [$box yMax] <= [[$other getBBox] yMin] || [[$other getBBox] yMax] <= [$box yMin]}]
        if {!$apart} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop short of each macro by the halo. Along y only the pin edges face
# cells, since the other edges lie on the core edge or on the next row.
cut_rows -halo_width_x $halo -halo_width_y $pin_halo

# The channel through all macro rows stays free of cells for the wires
# between the bands
foreach {row orient west east} $macro_rows {
    set y [dict get $row_y $row]
    odb::dbBlockage_create $block \
        [expr {round(($channel_llx + $halo) * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round(($channel_urx - $halo) * $dbu)}] [expr {round(($y + [dict get $heights $row]) * $dbu)}]
}

# A macro lower than its row leaves a pocket behind its back edge, and a row
# narrower than the widest leaves a strip at the west edge. Cells there reach
# their logic only around the macros, which overflowed at global route, so
# both stay free of cells and serve as routing space.
foreach pocket $pockets {
    lassign $pocket llx lly urx ury
    odb::dbBlockage_create $block [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
        [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin stands where the LEF of release 2.1 puts it, since the
# chip's top level is routed to those pins: the table (PIN_TABLE) is taken
# from that LEF by scripts/pin_places.py. Each pin is placed on its layer with
# its own rectangle, and read back from the database against the table.
set column_llx [expr {$row_east_edge + $halo}]
set table_file [open $::env(PIN_TABLE)]
set table {}
foreach line [split [read $table_file] \n] {
    if {$line eq {} || [string match #* $line] || [string match name,* $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 8} { error "pin table: cannot read \"$line\"" }
    dict set table [lindex $fields 0] [lrange $fields 3 7]
}
close $table_file
set bterm_names [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
foreach name $bterm_names {
    if {![dict exists $table $name]} { error "pin $name is not in the pin table" }
}
dict for {name place} $table {
    if {$name ni $bterm_names} { error "pin table names $name, which the block lacks" }
    lassign $place layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -placed_status \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
set moved 0
dict for {name place} $table {
    lassign $place layer x1 y1 x2 y2
    set boxes [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes]
    set box [lindex $boxes 0]
    set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set wanted [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
    if {[llength $boxes] != 1 || $found ne $wanted} {
        puts "pin $name: [llength $boxes] shapes, $found where the table has $wanted"
        incr moved
    }
}
if {$moved} { error "$moved pins are not where the pin table puts them" }
puts "Pins: [dict size $table] signal pins placed from the pin table"

# ----------------------------------------------------------------------------
# Constraint check and checkpoint
# ----------------------------------------------------------------------------

puts [format "Bands: %.1f, %.1f and %.1f um high; channel at x = %.1f um; east column from x = %.1f um" \
    {*}[dict values $band_heights] $channel_llx $column_llx]

check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
