# ----------------------------------------------------------------------------
# mctf_eco120.toml
# Sign-off configuration of the 120 MHz ECO revision
# ----------------------------------------------------------------------------

include = "signoff/mctf_block.toml"

[vars]
func_sdc = "build/faster/mctf_func.sdc"

# The layout of release 2.0 at 8.33 ns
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

# Instances added or resized, as a share of the placed cells; moved cells
# are added from the round's report (none in round 1)
[[goal]]
figure = "eco_changed_pct"
value  = "100 * (cells_added + cells_resized) / placed_cells"
max    = 3
