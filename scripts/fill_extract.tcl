# ============================================================================
# fill_extract.tcl
# Extraction of the routed block with its metal fill
# ============================================================================

# Routed block from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill shapes join VSS as special wires, which bounds the added capacitance
# from above. The extractor treats metal without a terminal as ground in any
# case. Inside FILL_SAMPLE (x0 y0 x1 y1 in um) each shape becomes a net with
# a pin of its own size instead, so that its couplings to the signal nets and
# its total capacitance come out separately.
if {[info exists ::env(FILL_BOXES)] && $::env(FILL_BOXES) ne ""} {
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
        error "fill_extract: the block has no net VSS"
    }
    set swire [odb::dbSWire_create $ground ROUTED]

    set sample {0 0 0 0}
    if {[info exists ::env(FILL_SAMPLE)] && $::env(FILL_SAMPLE) ne ""} {
        set units [$block getDefUnits]
        set sample [lmap value $::env(FILL_SAMPLE) { expr {round($value * $units)} }]
    }
    lassign $sample sample_x0 sample_y0 sample_x1 sample_y1
    set encoder [odb::dbWireEncoder]

    set boxes [open $::env(FILL_BOXES)]
    set count 0
    set nets 0
    while {[gets $boxes line] >= 0} {
        if {[scan $line "%s %d %d %d %d" name x0 y0 x1 y1] != 5} {
            error "fill_extract: unreadable line in $::env(FILL_BOXES): $line"
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "fill_extract: unknown layer $name"
        }
        incr count
        if {$x0 >= $sample_x0 && $x1 <= $sample_x1 && $y0 >= $sample_y0 && $y1 <= $sample_y1} {
            incr nets
            set net [odb::dbNet_create $block fill_$nets]
            set pin [odb::dbBPin_create [odb::dbBTerm_create $net fill_$nets]]
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
            $pin setPlacementStatus FIRM
            $encoder begin [odb::dbWire_create $net]
            $encoder newPath $layer ROUTED
            $encoder addPoint $x0 $y0
            $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
            $encoder end
        } else {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 FILLWIRE
        }
    }
    close $boxes
    if {$count == 0} {
        error "fill_extract: $::env(FILL_BOXES) holds no fill"
    }
    puts "fill_extract: $count fill shapes, $nets of them nets of their own"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Couplings to the sampled fill are kept however small
if {[info exists nets] && $nets > 0} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold 0.001
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
write_spef $::env(FILL_SPEF)
