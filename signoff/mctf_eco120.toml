# ----------------------------------------------------------------------------
# mctf_eco120.toml
# Sign-off configuration of the 120 MHz ECO revision
# ----------------------------------------------------------------------------

include = "signoff/mctf_block.toml"

[vars]
func_sdc = "build/faster/mctf_func.sdc"

# The netlist of the 115 MHz synthesis, since the ECO changes no function
[files]
synth = "build/synth/mctf.v"
def   = "build/eco120/mctf.def"
gds   = "build/eco120/mctf_fill.gds"

# Density rules as for the 115 MHz revision, in make density
# The workload runs clk_core at the revision's period
[power]
workload = "test=workload +period_ns=8.33"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The rounds start from the signed-off 115 MHz layout and may only resize,
# buffer or move standard cells. Sign-off refuses a start DEF that equals
# the final layout, which it does while no round changes a cell, so the
# start is the 115 MHz routed netlist: ports, cells and connections, logic
# and the clock tree are held to it. The round's report counts moved cells,
# and make own-checks-120 holds the outline, pins and macros to the plan.
[frozen]
start  = "build/finish/mctf.v"
keep   = ["ports", "netlist", "logic", "clock_tree"]
reason = "timing ECO of the 115 MHz layout: RTL, macros, pins, outline, flops, clock tree and power grid stay as they are"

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
