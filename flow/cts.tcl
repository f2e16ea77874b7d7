# ============================================================================
# cts.tcl
# Clock trees, SRAM clock lead, timing repair at both corners
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(CTS_DIR)

read_db $::env(SCAN_DIR)/$top.odb
source flow/corners.tcl
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# The SRAM clock pins lead the flops, for the read path into the capture
# flops and for the hold of the SRAM inputs. The tree builds a latency set
# on a pin as skew, so a negative one clocks the pin that much earlier, and
# is then removed.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins "[$inst getName]/A_CLK"
    }
}
set_clock_latency -$::env(SRAM_CLOCK_LEAD) [get_pins $sram_clock_pins]

# The tree's upper levels aim at a slew of CTS_MAX_SLEW and the cells at the
# registers at CTS_MAX_SINK_SLEW. Aimed at the libraries' slew throughout, the
# tree was 15 to 20 cells deep and reached 2.80 ns; with the upper levels
# at 0.25 ns it is 10 to 14 deep and reaches 2.27 ns, with edges as sharp at
# the registers (runs/clock_tree.rst, section 5). Behind the clock gates of
# release 2.1 those aims reached 3.04 ns before routing; 0.30 ns above the
# registers and 0.25 ns at them cut the tree's depth and a quarter of its
# power, for edges of about 125 ps at the typical corner against the limit of
# 150 ps (runs/power.rst)
clock_tree_synthesis \
    -buf_list             $::env(CTS_BUFFERS) \
    -root_buf             $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew             $::env(CTS_MAX_SKEW) \
    -max_slew             $::env(CTS_MAX_SLEW) \
    -max_sink_slew        $::env(CTS_MAX_SINK_SLEW) \
    -apply_ndr            none \
    -latency_as_skew

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# The upper levels of clk_core run on Metal4 and Metal5 at double width and
# double spacing, the planned trunk; the levels below route as signals do
create_ndr -name clock_trunk \
    -width   {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

set level_nets [list [$block findNet clk_core]]
set trunk_nets {}
for {set level 0} {$level < $::env(CLOCK_TRUNK_LEVELS)} {incr level} {
    set next {}
    foreach net $level_nets {
        lappend trunk_nets $net
        foreach inst [clock_loads $net] {
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm X] getNet]
            }
        }
    }
    set level_nets $next
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers Metal4-Metal5 [get_nets [lmap net $trunk_nets {$net getName}]]
puts "Trunk: [llength $trunk_nets] nets on the trunk rule"

# The tree builder sizes the trunk for its slew aims alone, and left buf_4
# and buf_8 cells driving the long trunk wires with edges of 0.37 ns, 0.4 to
# 0.5 ns of insertion more than needed. Every buffer on or below a trunk net
# takes the root's strength, which shortens every branch alike.
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set upsized 0
foreach net $trunk_nets {
    foreach inst [clock_loads $net] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && $master ne $::env(CTS_ROOT_BUFFER)} {
            $inst swapMaster $root_master
            incr upsized
        }
    }
}
puts "Trunk: $upsized buffers set to $::env(CTS_ROOT_BUFFER)"

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

source flow/tree_constraints.tcl

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap

# The SRAM inputs hold for longer than the kit's table gives at a sharp
# address edge, so their hold checks get extra uncertainty in the repair
# alone; sign-off keeps the constraints' own
set_clock_uncertainty -hold [expr {$::env(HOLD_MARGIN_SRAM) + 0.05}] $sram_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_clock_uncertainty -hold $sram_clock_pins

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

check_power_grid -net VDD -error_file $stage_dir/VDD.rpt
check_power_grid -net VSS -error_file $stage_dir/VSS.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

source flow/reports.tcl

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
