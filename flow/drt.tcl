# ============================================================================
# drt.tcl
# Fill cells and detailed route on Metal1 to Metal5
# ============================================================================

set top       $::env(TOP)
set stage_dir $::env(DRT_DIR)

read_db $::env(GRT_DIR)/$top.odb
source flow/corners.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/tree_constraints.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $stage_dir/violations.rpt \
    -verbose              1

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
