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

[decks]
density = true

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The rounds start from the signed-off 115 MHz layout and may only resize,
# buffer or move standard cells
[frozen]
start  = "build/finish/mctf.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "timing ECO of the 115 MHz layout: RTL, macros, pins, outline, flops, clock tree and power grid stay as they are"

# ----------------------------------------------------------------------------
# Targets of the revision
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 8.33

# Instances added, resized or moved, as a share of the placed cells
[[goal]]
figure = "eco_changed_pct"
value  = "100 * (cells_added + cells_resized + cells_moved) / placed_cells"
max    = 3
