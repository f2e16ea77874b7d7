# ----------------------------------------------------------------------------
# mctf_eco120.toml
# Sign-off configuration of the 120 MHz revision
# ----------------------------------------------------------------------------

include = "signoff/mctf_block.toml"

# The mutants check's equivalence proofs on the whole block need more
# than the default time (survivor 4 needs 23.6 s of CPU)
patience = 4

[vars]
func_sdc = "build/faster/mctf_func.sdc"

# Release 2.2: the layout of the three grades at 8.33 ns
[files]
synth = "build/synth/mctf.v"
def   = "build/finish/mctf.def"
gds   = "build/finish/mctf_fill.gds"

# Density rules as for the 115 MHz revision, in make density
# The workload runs clk_core at the revision's period
[power]
workload = "test=workload +period_ns=8.33"

# ----------------------------------------------------------------------------
# Targets of the revision
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 8.33

# Release 2.2 meets 8.33 ns on the one layout with no ECO round, so the
# revision has no frozen start and no ECO-size goal. A round would bring back
# [frozen] on build/finish/mctf.def and the goal on eco_changed_pct.
