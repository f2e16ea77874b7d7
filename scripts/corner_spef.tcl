# ============================================================================
# corner_spef.tcl
# Parasitics of the routed block at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)

# Wire capacitance at the slow and fast corners is the nominal extraction
# scaled by 12%, as sign-off times them; resistance stays nominal
set capacitance_factors {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $capacitance_factors $corner]} {
    error "no capacitance factor for corner $corner"
}
set factor [dict get $capacitance_factors $corner]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -gndc_factor $factor -cc_factor $factor
write_spef $::env(VIEW_SPEF)
