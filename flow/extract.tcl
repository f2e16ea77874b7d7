# ============================================================================
# extract.tcl
# Parasitics of a routed database
# ============================================================================

read_db $::env(STAGE_DB)
source flow/corners.tcl
source flow/tree_constraints.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_SPEF)
read_spef $::env(STAGE_SPEF)

puts [format "Setup slack at the slow corner: %.3f ns" [worst_slack -max -corner slow]]
puts [format "Hold slack at the fast corner: %.3f ns" [worst_slack -min -corner fast]]
