# ============================================================================
# repair.tcl
# Partly extracted nets and long SRAM outputs mended
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(REPAIR_DIR)

read_db $::env(DRT_DIR)/$top.odb
source flow/corners.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/tree_constraints.tcl

set block [ord::get_db_block]
set nets  [split [string trim [read [open $::env(PARTIAL_NETS)]]] "\n"]
set moved {}

# ----------------------------------------------------------------------------
# Loads to move
# ----------------------------------------------------------------------------

# Where loads of one net abut in a row, the router reached them by short
# Metal1 stubs from vias on the cell edges, which the extractor did not join.
# The east cell of each such pair moves away from its neighbour.
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "repair: no net $name"
    }
    set before [llength $moved]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    foreach first $loads {
        foreach second $loads {
            set box1 [$first getBBox]
            set box2 [$second getBBox]
            if {[$box1 xMax] == [$box2 xMin] && [$box1 yMin] == [$box2 yMin] && $second ni $moved} {
                lappend moved $second
            }
        }
    }
    if {[llength $moved] > $before} {
        continue
    }

    # A tie net can break with no loads abutting, at a junction on the via
    # of one of several tied pins of one cell. Its tie cell is moved instead,
    # which routes the net afresh even where legalization puts it back.
    set tie [[$net getFirstOutput] getInst]
    if {[[$tie getMaster] getName] ni [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]} {
        error "repair: net $name has no abutting loads, so moving cells cannot mend it"
    }
    lappend moved $tie
}

# ----------------------------------------------------------------------------
# Long SRAM outputs
# ----------------------------------------------------------------------------

# Each SRAM data output drives its read register alone and is left untouched
# from placement on. Where placement put that register far away, the wire
# loads the output over the macro's 64 fF limit, so a buffer goes next to the
# pin. The shortest output over the limit on layout R10 was 421 um.
set limit [expr {int($::env(SRAM_OUTPUT_WIRE) * [$block getDbUnitsPerMicron])}]
set long_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getWire] eq "NULL"} continue
        if {[[$net getWire] getLength] > $limit} {
            lappend long_outputs $iterm
        }
    }
}

# ----------------------------------------------------------------------------
# Buffer, move, legalize and route again
# ----------------------------------------------------------------------------

if {[llength $moved] + [llength $long_outputs] > 0} {
    remove_fillers
    global_route -start_incremental

    # Buffers just outside the macro edge nearest each pin
    set shifted $moved
    set halo [expr {int($::env(MACRO_PIN_HALO) * [$block getDbUnitsPerMicron]) + 2000}]
    foreach iterm $long_outputs {
        set inst [$iterm getInst]
        set net  [$iterm getNet]
        set box  [$inst getBBox]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "repair: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                       [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lsearch $gaps [lindex [lsort -integer $gaps] 0]] {
            0 { set x [expr {[$box xMin] - $halo}] }
            1 { set x [expr {[$box xMax] + $halo}] }
            2 { set y [expr {[$box yMin] - $halo}] }
            3 { set y [expr {[$box yMax] + $halo}] }
        }
        set name [$net getName]
        $net setDoNotTouch 0
        odb::dbWire_destroy [$net getWire]
        insert_buffer -buffer_cell $::env(SRAM_OUTPUT_BUFFER) -net $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_out_buf -net_name sram_out
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst} {
                lappend loads [$load getInst]
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne $::env(SRAM_OUTPUT_BUFFER)} {
            error "repair: $name does not drive one new buffer"
        }
        lappend moved [lindex $loads 0]
    }

    # Only the moved and new cells may be legalized
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set step [expr {6 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    foreach inst $shifted {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach inst $moved {
        puts "Moved [$inst getName] to [$inst getLocation]"
        foreach iterm [$inst getITerms] {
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
}

puts "Partly extracted nets: [llength $nets], cells moved or added: [llength $moved], SRAM outputs buffered: [llength $long_outputs]"
check_placement -verbose

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
