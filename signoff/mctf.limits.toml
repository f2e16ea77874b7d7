# ----------------------------------------------------------------------------
# mctf.limits.toml
# Sign-off limits of the mctf specification
# ----------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                    # twice the planned 33,000 cells

[limits]
ir_drop_pct = 3                  # per rail, for the whole block

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # TopMetal2 is left to the chip

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Port budgets
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "irq_*"
modes = ["func"]
output_ns = [0.0, 3.1]

# Throughput, one 60 frames/s period from last pixel to frame done
[[goal]]
figure = "bench_frame_done_cycles"
max = 1916666

# Outline of the compact derivative: a fifth below the 6,423,600 um2 die
# of releases 1.0 and 1.1
[[goal]]
figure = "die_area_um2"
max = 5138880

# Energy on the workload, per core cycle, at every period: at most 422 pJ,
# within 5% of the 401.6 pJ of the low-power release 2.1 (46.16 mW at
# 8.70 ns), so that a faster grade keeps its energy
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 422
