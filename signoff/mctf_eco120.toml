# ----------------------------------------------------------------------------
# mctf_eco120.toml
# Sign-off configuration of the 120 MHz ECO revision
# ----------------------------------------------------------------------------

include = "signoff/mctf_block.toml"

[vars]
func_sdc = "build/faster/mctf_func.sdc"

# The layout of release 1.1 at 8.33 ns, which needs no timing ECO of its own
[files]
synth = "build/synth_eco/mctf.v"
def   = "build/eco_irq/mctf.def"
gds   = "build/eco_irq/mctf_fill.gds"

# Density rules as for the 115 MHz revision, in make density
# The workload runs clk_core at the revision's period
[power]
workload = "test=workload +period_ns=8.33"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# As for the 115 MHz revision, the change uses spare cells of the base and
# its wires only
[frozen]
start  = "build/finish/mctf.def"
keep   = ["base_layers", "ports", "pins", "outline"]
reason = "release 1.1 is a metal-only ECO: cells, their places, fill cells, ports, pins and outline stay those of the base"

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
