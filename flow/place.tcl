# ============================================================================
# place.tcl
# Global and detailed placement with timing repair
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(PLACE_DIR)

read_db $::env(PDN_DIR)/$top.odb
source flow/libraries.tcl
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each SRAM data output drives its read register alone. Repair at 7.50 ns
# cannot meet the read, which the macro's clock-to-output sets, and buffered
# these nets in vain, costing each read 0.11 ns. The buffers that the timing
# passes of global placement put there are taken out, and the nets are left
# untouched through every later repair. Marked before global placement, the
# nets moved the placement enough to leave a track over at global route.
set sram_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell ne $inst && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                lappend sram_buffers [$cell getName]
            }
        }
    }
}
# An empty or unmatched list would strip every buffer, the tree's too
if {[llength $sram_buffers] > 0} {
    set cells [get_cells $sram_buffers]
    if {[llength $cells] != [llength $sram_buffers]} {
        error "SRAM output buffers: [llength $cells] of [llength $sram_buffers] found"
    }
    remove_buffers {*}$cells
}
puts "Buffers taken off SRAM outputs: [llength $sram_buffers]"

set sram_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads == 0} continue
        if {$loads > 1} {
            error "SRAM output [$inst getName]/[[$iterm getMTerm] getName] drives $loads pins"
        }
        $net setDoNotTouch 1
        incr sram_outputs
    }
}
puts "SRAM outputs left untouched by repair: $sram_outputs"

estimate_parasitics -placement
repair_design

# Setup is repaired beyond the clock by a margin, so that routing and the
# faster revision start with slack in hand
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

check_power_grid -net VDD -error_file $stage_dir/VDD.rpt
check_power_grid -net VSS -error_file $stage_dir/VSS.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints > $stage_dir/unconstrained.rpt

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $stage_dir/setup_paths.rpt
report_worst_slack -max -digits 3 > $stage_dir/timing.rpt
report_tns -digits 3              >> $stage_dir/timing.rpt
report_design_area                >> $stage_dir/timing.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
