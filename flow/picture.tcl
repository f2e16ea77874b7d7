# ============================================================================
# picture.tcl
# Picture of the routed layout
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FINISH_DIR)/$::env(TOP).def

# Fill, supply straps and signal wires hide the cells and the clock tree at
# this scale
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(PICTURE)
