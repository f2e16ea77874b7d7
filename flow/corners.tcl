# ============================================================================
# corners.tcl
# Slow and fast timing views for the stages after placement
# ============================================================================

define_corners slow fast

read_liberty -corner slow $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}

read_liberty -corner fast $::env(CELL_LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}

source $::env(LAYER_RC)
