# ----------------------------------------------------------------------------
# mctf_133.toml
# Sign-off configuration of the 133 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/mctf_block.toml", "signoff/mctf_133.limits.toml"]

# The mutants check's equivalence proofs on the whole block need more
# than the default time (survivor 4 needs 23.6 s of CPU)
patience = 4

# Constraints of the grade, made by make from constraints/mctf_func.sdc
[vars]
func_sdc = "build/constraints/mctf_func_7.50.sdc"

# Release 2.2: one routed and filled layout for the three grades
[files]
synth = "build/synth/mctf.v"
def   = "build/finish/mctf.def"
gds   = "build/finish/mctf_fill.gds"

# Density rules as for the 115 MHz grade, in make density.
# The workload runs clk_core at the grade's period.
[power]
workload = "test=workload +period_ns=7.50"
