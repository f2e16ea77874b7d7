# ----------------------------------------------------------------------------
# mctf_eco120.toml
# Sign-off configuration of the 120 MHz revision
# ----------------------------------------------------------------------------

include = "signoff/mctf_block.toml"

[vars]
func_sdc = "build/faster/mctf_func.sdc"

# The 115 MHz layout itself, which meets 8.33 ns with no timing round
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
