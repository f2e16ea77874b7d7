# ============================================================================
# scan.tcl
# Spare cells, and scan chains stitched by location
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(SCAN_DIR)

read_db $::env(PLACE_DIR)/$top.odb
source flow/libraries.tcl
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set stripe [expr {round($::env(SCAN_STRIPE) * $dbu)}]
set die_top [[$block getDieArea] yMax]

source flow/spares.tcl

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
}

# Middle of an instance, in database units
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port', not from clk_core or clk_reg"
    }
    dict lappend domains $port $inst
}
puts "Scan flops: [llength [dict get $domains clk_core]] on clk_core, [llength [dict get $domains clk_reg]] on clk_reg"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain begins and ends at the flop nearest its own port, so that the
# port nets stay short; between these the flops of the domain are taken in
# horizontal stripes from the north edge down, west and east by turns, and
# cut into chains of equal length. The long hops to and from the ends get
# buffers in the design repair below.
proc nearest {flops point skip} {
    lassign $point px py
    set best ""
    set best_distance inf
    foreach inst $flops {
        if {[dict exists $skip $inst]} {
            continue
        }
        lassign [center $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc port_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage may not end a chain, since the scan output
# would then read a foreign clock's level ahead of the second stage
proc first_stage {inst} {
    return [string match *.stage1* [$inst getName]]
}

# Objects of {x y object} points in stripes of the given height from the
# north edge down, west and east by turns
proc in_stripes {points height} {
    global die_top
    set keyed {}
    foreach point $points {
        lassign $point x y object
        set band [expr {($die_top - $y) / $height}]
        set along [expr {$band % 2 == 0 ? $x : 100000000 - $x}]
        lappend keyed [list [format "%06d %010d" $band $along] $object]
    }
    return [lmap entry [lsort -index 0 $keyed] {lindex $entry 1}]
}

proc order_chains {flops first_chain count} {
    global stripe
    set anchors {}
    set used {}
    for {set k $first_chain} {$k < $first_chain + $count} {incr k} {
        set head [nearest $flops [port_point "scan_in\[$k\]"] $used]
        dict set used $head 1
        set tail_skip $used
        foreach inst $flops {
            if {[first_stage $inst]} {
                dict set tail_skip $inst 1
            }
        }
        set tail [nearest $flops [port_point "scan_out\[$k\]"] $tail_skip]
        dict set used $tail 1
        lappend anchors $head $tail
    }

    set points {}
    foreach inst $flops {
        if {![dict exists $used $inst]} {
            lappend points [list {*}[center $inst] $inst]
        }
    }
    set ordered [in_stripes $points $stripe]

    set chains {}
    set total [llength $ordered]
    for {set i 0} {$i < $count} {incr i} {
        set from [expr {$i * $total / $count}]
        set to   [expr {($i + 1) * $total / $count - 1}]
        lassign [lrange $anchors [expr {2 * $i}] [expr {2 * $i + 1}]] head tail
        lappend chains [concat [list $head] [lrange $ordered $from $to] [list $tail]]
    }
    return $chains
}

set chains [concat \
    [order_chains [dict get $domains clk_core] 0 $::env(SCAN_CORE_CHAINS)] \
    [order_chains [dict get $domains clk_reg] $::env(SCAN_CORE_CHAINS) 1]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set in_cell  [$db findMaster $::env(SCAN_IN_CELL)]
set out_cell [$db findMaster $::env(SCAN_OUT_CELL)]
set port_cells {}

# The output net of a flop, made where the flop's output was unread
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# A port buffer just inside the port's pin
proc place_at_port {inst port} {
    lassign [port_point $port] x y
    set core [[ord::get_db_block] getCoreArea]
    set y [expr {min($y, [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set removed_ties 0
set k 0
foreach chain $chains {
    set previous ""
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        if {$previous eq ""} {
            set buffer [odb::dbInst_create $block $in_cell "scan_in_buffer_$k"]
            set port_net [$block findNet "scan_in\[$k\]"]
            set chain_net [odb::dbNet_create $block "scan_in_$k"]
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm X] connect $chain_net
            $scan_data connect $chain_net
            place_at_port $buffer "scan_in\[$k\]"
            lappend port_cells $buffer
        } else {
            $scan_data connect [output_net $previous]
        }
        set previous $inst
    }

    # The scan output leaves through the port buffer that now reads the tie
    set port_net [$block findNet "scan_out\[$k\]"]
    set buffer NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![[$buffer getMaster] isCore] || [$buffer findITerm A] eq "NULL"} {
        error "scan_out\[$k\] has no port buffer"
    }
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [output_net $previous]
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        incr removed_ties
    }
    $buffer swapMaster $out_cell
    lappend port_cells $buffer

    puts [format "Chain %d: %d flops, %s to %s" $k [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr k
}
puts "Tie cells removed: $removed_ties"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The repair after placement buffered scan_en as one long net, up to 19
# buffers and inverters deep. The tree is built again behind the port
# buffer: the enables eight to a buffer in stripe order, and the buffers of
# each level likewise, in stripes as high as a square of eight.
set enable_port_buffer [[lindex [[$block findNet scan_en] getITerms] 0] getInst]
set enable_root [[$enable_port_buffer findITerm X] getNet]

set old_buffers {}
set enables {}
set queue [list $enable_root]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend old_buffers $inst
            lappend queue [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend old_buffers $inst
            lappend queue [[$inst findITerm Y] getNet]
        } else {
            lappend enables $iterm
        }
    }
}
foreach iterm $enables {
    if {[[$iterm getMTerm] getName] ne "SCE"} {
        error "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a scan enable"
    }
    $iterm disconnect
}
foreach inst $old_buffers {
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
set items [lmap iterm $enables {list {*}[center [$iterm getInst]] $iterm}]
set level 0
while {[llength $items] > 8} {
    set cells  $::env(SCAN_ENABLE_CELLS)
    set master [$db findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
    set height [expr {round(sqrt(8.0 * $die_area / [llength $items]))}]
    set ordered [in_stripes $items $height]
    set next {}
    for {set i 0} {$i < [llength $ordered]} {incr i 8} {
        set group [lrange $ordered $i [expr {$i + 7}]]
        set name "scan_enable_${level}_[expr {$i / 8}]"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach member $group {
            if {$level == 0} {
                $member connect $net
                lassign [center [$member getInst]] member_x member_y
            } else {
                [$member findITerm A] connect $net
                lassign [center $member] member_x member_y
            }
            incr x $member_x
            incr y $member_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y $buffer]
    }
    set items $next
    incr level
}
foreach item $items {
    set member [lindex $item 2]
    if {$level == 0} {
        $member connect $enable_root
    } else {
        [$member findITerm A] connect $enable_root
    }
}
puts "Scan enable: [llength $enables] enables, [llength $old_buffers] buffers replaced by a tree of $level levels"

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

# Each scan port reaches its chain through one cell, a delay cell that
# covers the hold of the first or last flop, and the later repairs may
# neither resize these cells nor buffer the nets behind the inputs.
foreach inst $port_cells {
    set_dont_touch [get_cells [string map {[ \[ ] \]} [$inst getName]]]
}
for {set k 0} {$k < [llength $chains]} {incr k} {
    set_dont_touch [get_nets "scan_in_$k"]
}

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Chain list and checkpoint
# ----------------------------------------------------------------------------

set chain_file [open $stage_dir/chains.txt w]
set k 0
foreach chain $chains {
    foreach inst $chain {
        puts $chain_file "$k [$inst getName]"
    }
    incr k
}
close $chain_file

check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
