# ============================================================================
# irq_enable.tcl
# IRQ_ENABLE and the level interrupt, on spare cells
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(ECO_IRQ_DIR)

read_db $::env(ECO_START)/$top.odb
source flow/corners.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/tree_constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Instances by their name without escapes
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

proc instance {name} {
    global by_name
    if {![dict exists $by_name $name]} {
        error "ECO: no instance $name in the base"
    }
    return [dict get $by_name $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# Registers of the base that the change reads, by RTL name
set addr(2) u_regs.u_port_reg.held_addr\[2\]\$_DFFE_PP_
foreach bit {3 4 5 6 7 8 9 10 11} {
    set addr($bit) "u_regs.u_port_reg.held_addr\[$bit\]\$_DFFE_PP_"
}
foreach bit {0 1 2 3 4 5 6} {
    set wdata($bit)  "u_regs.u_port_reg.held_wdata\[$bit\]\$_DFFE_PP_"
    set sticky($bit) "u_regs.u_file.sticky\[$bit\]\$_DFF_PN0_"
    set rdata($bit)  "u_regs.u_port_core.core_rdata\[$bit\]\$_DFFE_PP_"
}
set held_write u_regs.u_port_reg.held_write\$_DFFE_PP_
set req_sync   u_regs.u_port_core.u_req_sync.q\$_DFF_PN0_
set core_ack   u_regs.u_port_core.core_ack\$_DFFE_PN0P_
set old_irq    u_regs.u_frame.irq_frame_done\$_DFF_PN0_

# The spare flops reset with the register file, from the reset net of its
# flop whose net has the most room below the fanout limit of 8
set reset_flop ""
set reset_loads 8
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match u_regs.u_file.* $name] || [$inst findITerm RESET_B] eq "NULL"} {
        continue
    }
    set loads [expr {[llength [[[$inst findITerm RESET_B] getNet] getITerms]] - 1}]
    if {$loads < $reset_loads} {
        set reset_flop $name
        set reset_loads $loads
    }
}
if {$reset_flop eq ""} {
    error "ECO: no reset net of the register file has room for a buffer"
}

# The change as gates of the spare mix. A reference PIN:INSTANCE is the base
# net on that pin before any rewiring, and a bare name is a net of the change.
# IRQ_ENABLE[0] resets to 1, so its flop holds the complement.
set gates [list \
    [list addr_high   sg13g2_nor4_1  [list A Q:$addr(11) B Q:$addr(10) C Q:$addr(9) D Q:$addr(8)] Y] \
    [list addr_mid    sg13g2_nor3_1  [list A Q:$addr(7) B Q:$addr(6) C Q:$addr(3)] Y] \
    [list addr_ones_n sg13g2_nand3_1 [list A Q:$addr(2) B Q:$addr(4) C Q:$addr(5)] Y] \
    [list ack_n       sg13g2_inv_2   [list A Q:$core_ack] Y] \
    [list pick_n      sg13g2_nand4_1 [list A addr_high B addr_mid C Q:$req_sync D ack_n] Y] \
    [list pick        sg13g2_nor2_1  [list A pick_n B addr_ones_n] Y] \
    [list pick_read   sg13g2_buf_4   [list A pick] X] \
    [list write_n     sg13g2_nand2_1 [list A pick B Q:$held_write] Y] \
    [list write_hold  sg13g2_buf_4   [list A write_n] X] \
    [list eco_reset   sg13g2_buf_4   [list A RESET_B:$reset_flop] X] \
    [list wdata_n0    sg13g2_inv_2   [list A Q:$wdata(0)] Y] \
    [list next_n0     sg13g2_mux2_1  [list A0 wdata_n0 A1 enable_n0 S write_hold] X] \
    [list enable_n0   sg13g2_sdfrbpq_1 [list D next_n0 RESET_B eco_reset] Q] \
    [list enable0     sg13g2_inv_2   [list A enable_n0] Y] \
    [list next0       sg13g2_inv_2   [list A next_n0] Y] \
]
foreach bit {1 2 3 4 5 6} {
    lappend gates [list next$bit sg13g2_mux2_1 [list A0 Q:$wdata($bit) A1 enable$bit S write_hold] X]
    lappend gates [list enable$bit sg13g2_sdfrbpq_1 [list D next$bit RESET_B eco_reset] Q]
}
lappend gates \
    [list term0_n   sg13g2_nand2_1 [list A D:$sticky(0) B next0] Y] \
    [list term12_n  sg13g2_a22oi_1 [list A1 D:$sticky(1) A2 next1 B1 D:$sticky(2) B2 next2] Y] \
    [list term34_n  sg13g2_a22oi_1 [list A1 D:$sticky(3) A2 next3 B1 D:$sticky(4) B2 next4] Y] \
    [list term56_n  sg13g2_a22oi_1 [list A1 D:$sticky(5) A2 next5 B1 D:$sticky(6) B2 next6] Y] \
    [list irq_next  sg13g2_nand4_1 [list A term0_n B term12_n C term34_n D term56_n] Y] \
    [list irq       sg13g2_sdfrbpq_1 [list D irq_next RESET_B eco_reset] Q]
foreach bit {0 1 2 3 4 5 6} {
    lappend gates [list read$bit sg13g2_a21o_1 [list A1 pick_read A2 enable$bit B1 D:$rdata($bit)] X]
}

# Base pins that move to a net of the change, and the bypassed flop, whose
# data input goes to a tie so that it becomes a spare
set rewires [list [list irq_port_buffer A irq]]
foreach bit {0 1 2 3 4 5 6} {
    lappend rewires [list $rdata($bit) D read$bit]
}

# ----------------------------------------------------------------------------
# Base nets
# ----------------------------------------------------------------------------

# The port buffer that drives irq_frame_done
set port_net [[$block findBTerm irq_frame_done] getNet]
set port_buffer NULL
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq "NULL" || [$port_buffer findITerm A] eq "NULL"} {
    error "ECO: irq_frame_done has no port buffer"
}
dict set by_name irq_port_buffer $port_buffer
if {[[[$port_buffer findITerm A] getNet] getName] ne [[[[instance $old_irq] findITerm Q] getNet] getName]} {
    error "ECO: the port buffer of irq_frame_done is not driven by $old_irq"
}

set base_net [dict create]
set anchors  [dict create]
foreach gate $gates {
    lassign $gate name master pins output
    foreach {pin ref} $pins {
        if {[regexp {^([A-Z_]+):(.*)$} $ref -> base_pin inst_name]} {
            set iterm [[instance $inst_name] findITerm $base_pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ECO: $inst_name has no net on $base_pin"
            }
            dict set base_net $ref [$iterm getNet]
            dict lappend anchors $name [center [instance $inst_name]]
        }
    }
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------

# Free spares by master. A spare is free while its data inputs are on the
# ties of its cluster.
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
            return 0
        }
    }
    return 1
}

set free [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]] && [free_spare $inst]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# Each gate takes the nearest free spare of its master to the middle of the
# base registers it reads; gates that read only nets of the change aim at
# the middle of all of them
set all_x 0
set all_y 0
set all_n 0
dict for {name points} $anchors {
    foreach point $points {
        incr all_x [lindex $point 0]
        incr all_y [lindex $point 1]
        incr all_n
    }
}
set middle [list [expr {$all_x / $all_n}] [expr {$all_y / $all_n}]]

set chosen [dict create]
foreach gate $gates {
    lassign $gate name master pins output
    set target $middle
    if {[dict exists $anchors $name]} {
        set x 0
        set y 0
        foreach point [dict get $anchors $name] {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set count [llength [dict get $anchors $name]]
        set target [list [expr {($x / $count + [lindex $middle 0]) / 2}] [expr {($y / $count + [lindex $middle 1]) / 2}]]
    }
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "ECO: no free spare $master left for $name"
    }
    set best ""
    set best_distance inf
    foreach inst [dict get $free $master] {
        lassign [center $inst] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set chosen $name $best
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set touched [dict create]
set emptied {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

global_route -start_incremental

# A used spare becomes a cell of the design and may be wired
dict for {name inst} $chosen {
    $inst setDoNotTouch 0
}

# Outputs first: a new net on each gate, or the chain net of a spare flop
set change_net [dict create]
foreach gate $gates {
    lassign $gate name master pins output
    set iterm [[dict get $chosen $name] findITerm $output]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "irq_eco_$name"]
        $iterm connect $net
    }
    dict set change_net $name $net
    touch $net
}

# Inputs, off their cluster ties
foreach gate $gates {
    lassign $gate name master pins output
    set inst [dict get $chosen $name]
    foreach {pin ref} $pins {
        set net [expr {[dict exists $base_net $ref] ? [dict get $base_net $ref] : [dict get $change_net $ref]}]
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
}

# Base pins onto the change
foreach rewire $rewires {
    lassign $rewire inst_name pin name
    set iterm [[instance $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $change_net $name]
}

# The bypassed flop's data input goes to the nearest cluster tie that has
# room, as the spares' inputs do
set old_d [[instance $old_irq] findITerm D]
lassign [center [instance $old_irq]] old_x old_y
set best NULL
set best_distance inf
foreach net [$block getNets] {
    if {![string match spare_*_tielo_*_net [$net getName]]} {
        continue
    }
    if {[llength [$net getITerms]] > $::env(SPARE_TIE_FANOUT)} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [center [$iterm getInst]] x y
            set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
}
if {$best eq "NULL"} {
    error "ECO: no cluster tie has room for the bypassed flop"
}
touch [$old_d getNet]
$old_d disconnect
$old_d connect $best
touch $best

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# A cluster tie whose every pin was taken keeps no net
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
        && [string match spare_*_tie*_net $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [[lindex [$net getITerms] 0] getInst] setDoNotTouch 0
        odb::dbNet_destroy $net
        dict unset touched $name
        lappend emptied $name
    }
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $stage_dir/violations.rpt \
    -verbose              1

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $stage_dir/change.rpt w]
puts $record "gate          master            spare"
foreach gate $gates {
    lassign $gate name master pins output
    set inst [dict get $chosen $name]
    lassign [center $inst] x y
    puts $record [format "%-13s %-17s %s (%.1f, %.1f)" $name $master [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $record "bypassed flop $old_irq: data input tied by [$best getName]"
puts $record "cluster ties left without a pin: [llength $emptied] ([join $emptied {, }])"
puts $record "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $record "  $name"
}
close $record

check_placement -verbose
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef

source flow/reports.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

