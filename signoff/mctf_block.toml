# ----------------------------------------------------------------------------
# mctf_block.toml
# Sign-off settings shared by both revisions of mctf
# ----------------------------------------------------------------------------

include = "signoff/mctf.limits.toml"
design = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mctf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The detector link receiver drives the pixel stream from its output flops
# through a buf_4, about 300 um of wire from the west edge
[[timing.port]]
name   = "pix_*"
driver = "sg13g2_buf_4"

# The frame store controller sits east of the block: its outputs leave a buf_8,
# and each of ours sees about 200 um of Metal3 and a buf_2 input (40 fF)
[[timing.port]]
name    = "m_axi_*"
driver  = "sg13g2_buf_8"
load_ff = 40

# The chip's control processor bus, about 120 um north, buf_2 on both sides (25 fF)
[[timing.port]]
name    = "reg_*"
driver  = "sg13g2_buf_2"
load_ff = 25

# The interrupt runs to the control processor's interrupt flop (25 fF)
[[timing.port]]
name    = "irq_*"
load_ff = 25

# The test controller drives scan_en and scan_mode from a buf_8, since they fan
# out to every flop and clock gate, and the chains from a buf_2; each chain
# output sees a 15 fF pin and short wire there
[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "scan_mode"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "scan_in*"
driver = "sg13g2_buf_2"

[[timing.port]]
name    = "scan_out*"
load_ff = 15

# Clock sources end in a buf_8 at the block edge, resets in a buf_4
[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name   = "rst_*"
driver = "sg13g2_buf_4"

# Shift mode keeps the functional ports at their functional budgets, and the
# chains at a fifth of the period (1.7 ns of 8.70, 8 ns of 40)
[[timing.port]]
name     = "pix_*"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name      = "irq_*"
modes     = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.7]
output_ns = [0.0, 1.7]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_port_reg.host_req", "u_regs.u_port_core.core_ack"]
reason = "register port request and acknowledge, levels that each side holds until the other answers"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_port_reg.held_write", "u_regs.u_port_reg.held_addr",
          "u_regs.u_port_reg.held_wdata", "u_regs.u_port_core.core_rdata"]
reason = "held request and read data, loaded before the request or acknowledge rises and read only once its synchronized copy has"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "resets assert asynchronously and are released through a two-flop synchronizer in their own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pin resets reach every flop while the tester holds them inactive"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Static drop at the typical corner, which drops more than the slow one, fed
# only where the chip's TopMetal2 rails cross the TopMetal1 pins, each net
# every 150 um. The grid stage writes these points to build/pdn/feed_points.toml.
# Power counts from the first frame at the 60 frames/s period; the frame
# before it only gives that frame its history and runs at full rate.
[power]
mode    = "func"
corner  = "typ_1p20V_25C"
from_ns = "period_start_ns"
sources.VDD = [
    # rail at y = 75.00
    ["TopMetal1",   56.76,   75.00], ["TopMetal1",  132.36,   75.00], ["TopMetal1",  207.96,   75.00], ["TopMetal1",  283.56,   75.00],
    ["TopMetal1",  359.16,   75.00], ["TopMetal1",  434.76,   75.00], ["TopMetal1",  510.36,   75.00], ["TopMetal1",  585.96,   75.00],
    ["TopMetal1",  661.56,   75.00], ["TopMetal1",  737.16,   75.00], ["TopMetal1",  812.76,   75.00], ["TopMetal1",  888.36,   75.00],
    ["TopMetal1",  963.96,   75.00], ["TopMetal1", 1039.56,   75.00], ["TopMetal1", 1115.16,   75.00], ["TopMetal1", 1190.76,   75.00],
    ["TopMetal1", 1266.36,   75.00], ["TopMetal1", 1341.96,   75.00], ["TopMetal1", 1417.56,   75.00], ["TopMetal1", 1493.16,   75.00],
    ["TopMetal1", 1568.76,   75.00], ["TopMetal1", 1644.36,   75.00], ["TopMetal1", 1719.96,   75.00], ["TopMetal1", 1795.56,   75.00],
    ["TopMetal1", 1871.16,   75.00], ["TopMetal1", 1946.76,   75.00], ["TopMetal1", 2022.36,   75.00], ["TopMetal1", 2097.96,   75.00],
    ["TopMetal1", 2173.56,   75.00], ["TopMetal1", 2249.16,   75.00], ["TopMetal1", 2324.76,   75.00], ["TopMetal1", 2400.36,   75.00],
    ["TopMetal1", 2475.96,   75.00], ["TopMetal1", 2551.56,   75.00], ["TopMetal1", 2627.16,   75.00], ["TopMetal1", 2702.76,   75.00],
    ["TopMetal1", 2778.36,   75.00], ["TopMetal1", 2853.96,   75.00], ["TopMetal1", 2929.56,   75.00],
    # rail at y = 225.00
    ["TopMetal1",   56.76,  225.00], ["TopMetal1",  132.36,  225.00], ["TopMetal1",  207.96,  225.00], ["TopMetal1",  283.56,  225.00],
    ["TopMetal1",  359.16,  225.00], ["TopMetal1",  434.76,  225.00], ["TopMetal1",  510.36,  225.00], ["TopMetal1",  585.96,  225.00],
    ["TopMetal1",  661.56,  225.00], ["TopMetal1",  737.16,  225.00], ["TopMetal1",  812.76,  225.00], ["TopMetal1",  888.36,  225.00],
    ["TopMetal1",  963.96,  225.00], ["TopMetal1", 1039.56,  225.00], ["TopMetal1", 1115.16,  225.00], ["TopMetal1", 1190.76,  225.00],
    ["TopMetal1", 1266.36,  225.00], ["TopMetal1", 1341.96,  225.00], ["TopMetal1", 1417.56,  225.00], ["TopMetal1", 1493.16,  225.00],
    ["TopMetal1", 1568.76,  225.00], ["TopMetal1", 1644.36,  225.00], ["TopMetal1", 1719.96,  225.00], ["TopMetal1", 1795.56,  225.00],
    ["TopMetal1", 1871.16,  225.00], ["TopMetal1", 1946.76,  225.00], ["TopMetal1", 2022.36,  225.00], ["TopMetal1", 2097.96,  225.00],
    ["TopMetal1", 2173.56,  225.00], ["TopMetal1", 2249.16,  225.00], ["TopMetal1", 2324.76,  225.00], ["TopMetal1", 2400.36,  225.00],
    ["TopMetal1", 2475.96,  225.00], ["TopMetal1", 2551.56,  225.00], ["TopMetal1", 2627.16,  225.00], ["TopMetal1", 2702.76,  225.00],
    ["TopMetal1", 2778.36,  225.00], ["TopMetal1", 2853.96,  225.00], ["TopMetal1", 2929.56,  225.00],
    # rail at y = 375.00
    ["TopMetal1",   56.76,  375.00], ["TopMetal1",  132.36,  375.00], ["TopMetal1",  207.96,  375.00], ["TopMetal1",  283.56,  375.00],
    ["TopMetal1",  359.16,  375.00], ["TopMetal1",  434.76,  375.00], ["TopMetal1",  510.36,  375.00], ["TopMetal1",  585.96,  375.00],
    ["TopMetal1",  661.56,  375.00], ["TopMetal1",  737.16,  375.00], ["TopMetal1",  812.76,  375.00], ["TopMetal1",  888.36,  375.00],
    ["TopMetal1",  963.96,  375.00], ["TopMetal1", 1039.56,  375.00], ["TopMetal1", 1115.16,  375.00], ["TopMetal1", 1190.76,  375.00],
    ["TopMetal1", 1266.36,  375.00], ["TopMetal1", 1341.96,  375.00], ["TopMetal1", 1417.56,  375.00], ["TopMetal1", 1493.16,  375.00],
    ["TopMetal1", 1568.76,  375.00], ["TopMetal1", 1644.36,  375.00], ["TopMetal1", 1719.96,  375.00], ["TopMetal1", 1795.56,  375.00],
    ["TopMetal1", 1871.16,  375.00], ["TopMetal1", 1946.76,  375.00], ["TopMetal1", 2022.36,  375.00], ["TopMetal1", 2097.96,  375.00],
    ["TopMetal1", 2173.56,  375.00], ["TopMetal1", 2249.16,  375.00], ["TopMetal1", 2324.76,  375.00], ["TopMetal1", 2400.36,  375.00],
    ["TopMetal1", 2475.96,  375.00], ["TopMetal1", 2551.56,  375.00], ["TopMetal1", 2627.16,  375.00], ["TopMetal1", 2702.76,  375.00],
    ["TopMetal1", 2778.36,  375.00], ["TopMetal1", 2853.96,  375.00], ["TopMetal1", 2929.56,  375.00],
    # rail at y = 525.00
    ["TopMetal1",   56.76,  525.00], ["TopMetal1",  132.36,  525.00], ["TopMetal1",  207.96,  525.00], ["TopMetal1",  283.56,  525.00],
    ["TopMetal1",  359.16,  525.00], ["TopMetal1",  434.76,  525.00], ["TopMetal1",  510.36,  525.00], ["TopMetal1",  585.96,  525.00],
    ["TopMetal1",  661.56,  525.00], ["TopMetal1",  737.16,  525.00], ["TopMetal1",  812.76,  525.00], ["TopMetal1",  888.36,  525.00],
    ["TopMetal1",  963.96,  525.00], ["TopMetal1", 1039.56,  525.00], ["TopMetal1", 1115.16,  525.00], ["TopMetal1", 1190.76,  525.00],
    ["TopMetal1", 1266.36,  525.00], ["TopMetal1", 1341.96,  525.00], ["TopMetal1", 1417.56,  525.00], ["TopMetal1", 1493.16,  525.00],
    ["TopMetal1", 1568.76,  525.00], ["TopMetal1", 1644.36,  525.00], ["TopMetal1", 1719.96,  525.00], ["TopMetal1", 1795.56,  525.00],
    ["TopMetal1", 1871.16,  525.00], ["TopMetal1", 1946.76,  525.00], ["TopMetal1", 2022.36,  525.00], ["TopMetal1", 2097.96,  525.00],
    ["TopMetal1", 2173.56,  525.00], ["TopMetal1", 2249.16,  525.00], ["TopMetal1", 2324.76,  525.00], ["TopMetal1", 2400.36,  525.00],
    ["TopMetal1", 2475.96,  525.00], ["TopMetal1", 2551.56,  525.00], ["TopMetal1", 2627.16,  525.00], ["TopMetal1", 2702.76,  525.00],
    ["TopMetal1", 2778.36,  525.00], ["TopMetal1", 2853.96,  525.00], ["TopMetal1", 2929.56,  525.00],
    # rail at y = 675.00
    ["TopMetal1",   56.76,  675.00], ["TopMetal1",  132.36,  675.00], ["TopMetal1",  207.96,  675.00], ["TopMetal1",  283.56,  675.00],
    ["TopMetal1",  359.16,  675.00], ["TopMetal1",  434.76,  675.00], ["TopMetal1",  510.36,  675.00], ["TopMetal1",  585.96,  675.00],
    ["TopMetal1",  661.56,  675.00], ["TopMetal1",  737.16,  675.00], ["TopMetal1",  812.76,  675.00], ["TopMetal1",  888.36,  675.00],
    ["TopMetal1",  963.96,  675.00], ["TopMetal1", 1039.56,  675.00], ["TopMetal1", 1115.16,  675.00], ["TopMetal1", 1190.76,  675.00],
    ["TopMetal1", 1266.36,  675.00], ["TopMetal1", 1341.96,  675.00], ["TopMetal1", 1417.56,  675.00], ["TopMetal1", 1493.16,  675.00],
    ["TopMetal1", 1568.76,  675.00], ["TopMetal1", 1644.36,  675.00], ["TopMetal1", 1719.96,  675.00], ["TopMetal1", 1795.56,  675.00],
    ["TopMetal1", 1871.16,  675.00], ["TopMetal1", 1946.76,  675.00], ["TopMetal1", 2022.36,  675.00], ["TopMetal1", 2097.96,  675.00],
    ["TopMetal1", 2173.56,  675.00], ["TopMetal1", 2249.16,  675.00], ["TopMetal1", 2324.76,  675.00], ["TopMetal1", 2400.36,  675.00],
    ["TopMetal1", 2475.96,  675.00], ["TopMetal1", 2551.56,  675.00], ["TopMetal1", 2627.16,  675.00], ["TopMetal1", 2702.76,  675.00],
    ["TopMetal1", 2778.36,  675.00], ["TopMetal1", 2853.96,  675.00], ["TopMetal1", 2929.56,  675.00],
    # rail at y = 825.00
    ["TopMetal1",   56.76,  825.00], ["TopMetal1",  132.36,  825.00], ["TopMetal1",  207.96,  825.00], ["TopMetal1",  283.56,  825.00],
    ["TopMetal1",  359.16,  825.00], ["TopMetal1",  434.76,  825.00], ["TopMetal1",  510.36,  825.00], ["TopMetal1",  585.96,  825.00],
    ["TopMetal1",  661.56,  825.00], ["TopMetal1",  737.16,  825.00], ["TopMetal1",  812.76,  825.00], ["TopMetal1",  888.36,  825.00],
    ["TopMetal1",  963.96,  825.00], ["TopMetal1", 1039.56,  825.00], ["TopMetal1", 1115.16,  825.00], ["TopMetal1", 1190.76,  825.00],
    ["TopMetal1", 1266.36,  825.00], ["TopMetal1", 1341.96,  825.00], ["TopMetal1", 1417.56,  825.00], ["TopMetal1", 1493.16,  825.00],
    ["TopMetal1", 1568.76,  825.00], ["TopMetal1", 1644.36,  825.00], ["TopMetal1", 1719.96,  825.00], ["TopMetal1", 1795.56,  825.00],
    ["TopMetal1", 1871.16,  825.00], ["TopMetal1", 1946.76,  825.00], ["TopMetal1", 2022.36,  825.00], ["TopMetal1", 2097.96,  825.00],
    ["TopMetal1", 2173.56,  825.00], ["TopMetal1", 2249.16,  825.00], ["TopMetal1", 2324.76,  825.00], ["TopMetal1", 2400.36,  825.00],
    ["TopMetal1", 2475.96,  825.00], ["TopMetal1", 2551.56,  825.00], ["TopMetal1", 2627.16,  825.00], ["TopMetal1", 2702.76,  825.00],
    ["TopMetal1", 2778.36,  825.00], ["TopMetal1", 2853.96,  825.00], ["TopMetal1", 2929.56,  825.00],
    # rail at y = 975.00
    ["TopMetal1",   56.76,  975.00], ["TopMetal1",  132.36,  975.00], ["TopMetal1",  207.96,  975.00], ["TopMetal1",  283.56,  975.00],
    ["TopMetal1",  359.16,  975.00], ["TopMetal1",  434.76,  975.00], ["TopMetal1",  510.36,  975.00], ["TopMetal1",  585.96,  975.00],
    ["TopMetal1",  661.56,  975.00], ["TopMetal1",  737.16,  975.00], ["TopMetal1",  812.76,  975.00], ["TopMetal1",  888.36,  975.00],
    ["TopMetal1",  963.96,  975.00], ["TopMetal1", 1039.56,  975.00], ["TopMetal1", 1115.16,  975.00], ["TopMetal1", 1190.76,  975.00],
    ["TopMetal1", 1266.36,  975.00], ["TopMetal1", 1341.96,  975.00], ["TopMetal1", 1417.56,  975.00], ["TopMetal1", 1493.16,  975.00],
    ["TopMetal1", 1568.76,  975.00], ["TopMetal1", 1644.36,  975.00], ["TopMetal1", 1719.96,  975.00], ["TopMetal1", 1795.56,  975.00],
    ["TopMetal1", 1871.16,  975.00], ["TopMetal1", 1946.76,  975.00], ["TopMetal1", 2022.36,  975.00], ["TopMetal1", 2097.96,  975.00],
    ["TopMetal1", 2173.56,  975.00], ["TopMetal1", 2249.16,  975.00], ["TopMetal1", 2324.76,  975.00], ["TopMetal1", 2400.36,  975.00],
    ["TopMetal1", 2475.96,  975.00], ["TopMetal1", 2551.56,  975.00], ["TopMetal1", 2627.16,  975.00], ["TopMetal1", 2702.76,  975.00],
    ["TopMetal1", 2778.36,  975.00], ["TopMetal1", 2853.96,  975.00], ["TopMetal1", 2929.56,  975.00],
    # rail at y = 1125.00
    ["TopMetal1",   56.76, 1125.00], ["TopMetal1",  132.36, 1125.00], ["TopMetal1",  207.96, 1125.00], ["TopMetal1",  283.56, 1125.00],
    ["TopMetal1",  359.16, 1125.00], ["TopMetal1",  434.76, 1125.00], ["TopMetal1",  510.36, 1125.00], ["TopMetal1",  585.96, 1125.00],
    ["TopMetal1",  661.56, 1125.00], ["TopMetal1",  737.16, 1125.00], ["TopMetal1",  812.76, 1125.00], ["TopMetal1",  888.36, 1125.00],
    ["TopMetal1",  963.96, 1125.00], ["TopMetal1", 1039.56, 1125.00], ["TopMetal1", 1115.16, 1125.00], ["TopMetal1", 1190.76, 1125.00],
    ["TopMetal1", 1266.36, 1125.00], ["TopMetal1", 1341.96, 1125.00], ["TopMetal1", 1417.56, 1125.00], ["TopMetal1", 1493.16, 1125.00],
    ["TopMetal1", 1568.76, 1125.00], ["TopMetal1", 1644.36, 1125.00], ["TopMetal1", 1719.96, 1125.00], ["TopMetal1", 1795.56, 1125.00],
    ["TopMetal1", 1871.16, 1125.00], ["TopMetal1", 1946.76, 1125.00], ["TopMetal1", 2022.36, 1125.00], ["TopMetal1", 2097.96, 1125.00],
    ["TopMetal1", 2173.56, 1125.00], ["TopMetal1", 2249.16, 1125.00], ["TopMetal1", 2324.76, 1125.00], ["TopMetal1", 2400.36, 1125.00],
    ["TopMetal1", 2475.96, 1125.00], ["TopMetal1", 2551.56, 1125.00], ["TopMetal1", 2627.16, 1125.00], ["TopMetal1", 2702.76, 1125.00],
    ["TopMetal1", 2778.36, 1125.00], ["TopMetal1", 2853.96, 1125.00], ["TopMetal1", 2929.56, 1125.00],
    # rail at y = 1275.00
    ["TopMetal1",   56.76, 1275.00], ["TopMetal1",  132.36, 1275.00], ["TopMetal1",  207.96, 1275.00], ["TopMetal1",  283.56, 1275.00],
    ["TopMetal1",  359.16, 1275.00], ["TopMetal1",  434.76, 1275.00], ["TopMetal1",  510.36, 1275.00], ["TopMetal1",  585.96, 1275.00],
    ["TopMetal1",  661.56, 1275.00], ["TopMetal1",  737.16, 1275.00], ["TopMetal1",  812.76, 1275.00], ["TopMetal1",  888.36, 1275.00],
    ["TopMetal1",  963.96, 1275.00], ["TopMetal1", 1039.56, 1275.00], ["TopMetal1", 1115.16, 1275.00], ["TopMetal1", 1190.76, 1275.00],
    ["TopMetal1", 1266.36, 1275.00], ["TopMetal1", 1341.96, 1275.00], ["TopMetal1", 1417.56, 1275.00], ["TopMetal1", 1493.16, 1275.00],
    ["TopMetal1", 1568.76, 1275.00], ["TopMetal1", 1644.36, 1275.00], ["TopMetal1", 1719.96, 1275.00], ["TopMetal1", 1795.56, 1275.00],
    ["TopMetal1", 1871.16, 1275.00], ["TopMetal1", 1946.76, 1275.00], ["TopMetal1", 2022.36, 1275.00], ["TopMetal1", 2097.96, 1275.00],
    ["TopMetal1", 2173.56, 1275.00], ["TopMetal1", 2249.16, 1275.00], ["TopMetal1", 2324.76, 1275.00], ["TopMetal1", 2400.36, 1275.00],
    ["TopMetal1", 2475.96, 1275.00], ["TopMetal1", 2551.56, 1275.00], ["TopMetal1", 2627.16, 1275.00], ["TopMetal1", 2702.76, 1275.00],
    ["TopMetal1", 2778.36, 1275.00], ["TopMetal1", 2853.96, 1275.00], ["TopMetal1", 2929.56, 1275.00],
    # rail at y = 1425.00
    ["TopMetal1",   56.76, 1425.00], ["TopMetal1",  132.36, 1425.00], ["TopMetal1",  207.96, 1425.00], ["TopMetal1",  283.56, 1425.00],
    ["TopMetal1",  359.16, 1425.00], ["TopMetal1",  434.76, 1425.00], ["TopMetal1",  510.36, 1425.00], ["TopMetal1",  585.96, 1425.00],
    ["TopMetal1",  661.56, 1425.00], ["TopMetal1",  737.16, 1425.00], ["TopMetal1",  812.76, 1425.00], ["TopMetal1",  888.36, 1425.00],
    ["TopMetal1",  963.96, 1425.00], ["TopMetal1", 1039.56, 1425.00], ["TopMetal1", 1115.16, 1425.00], ["TopMetal1", 1190.76, 1425.00],
    ["TopMetal1", 1266.36, 1425.00], ["TopMetal1", 1341.96, 1425.00], ["TopMetal1", 1417.56, 1425.00], ["TopMetal1", 1493.16, 1425.00],
    ["TopMetal1", 1568.76, 1425.00], ["TopMetal1", 1644.36, 1425.00], ["TopMetal1", 1719.96, 1425.00], ["TopMetal1", 1795.56, 1425.00],
    ["TopMetal1", 1871.16, 1425.00], ["TopMetal1", 1946.76, 1425.00], ["TopMetal1", 2022.36, 1425.00], ["TopMetal1", 2097.96, 1425.00],
    ["TopMetal1", 2173.56, 1425.00], ["TopMetal1", 2249.16, 1425.00], ["TopMetal1", 2324.76, 1425.00], ["TopMetal1", 2400.36, 1425.00],
    ["TopMetal1", 2475.96, 1425.00], ["TopMetal1", 2551.56, 1425.00], ["TopMetal1", 2627.16, 1425.00], ["TopMetal1", 2702.76, 1425.00],
    ["TopMetal1", 2778.36, 1425.00], ["TopMetal1", 2853.96, 1425.00], ["TopMetal1", 2929.56, 1425.00],
    # rail at y = 1575.00
    ["TopMetal1",   56.76, 1575.00], ["TopMetal1",  132.36, 1575.00], ["TopMetal1",  207.96, 1575.00], ["TopMetal1",  283.56, 1575.00],
    ["TopMetal1",  359.16, 1575.00], ["TopMetal1",  434.76, 1575.00], ["TopMetal1",  510.36, 1575.00], ["TopMetal1",  585.96, 1575.00],
    ["TopMetal1",  661.56, 1575.00], ["TopMetal1",  737.16, 1575.00], ["TopMetal1",  812.76, 1575.00], ["TopMetal1",  888.36, 1575.00],
    ["TopMetal1",  963.96, 1575.00], ["TopMetal1", 1039.56, 1575.00], ["TopMetal1", 1115.16, 1575.00], ["TopMetal1", 1190.76, 1575.00],
    ["TopMetal1", 1266.36, 1575.00], ["TopMetal1", 1341.96, 1575.00], ["TopMetal1", 1417.56, 1575.00], ["TopMetal1", 1493.16, 1575.00],
    ["TopMetal1", 1568.76, 1575.00], ["TopMetal1", 1644.36, 1575.00], ["TopMetal1", 1719.96, 1575.00], ["TopMetal1", 1795.56, 1575.00],
    ["TopMetal1", 1871.16, 1575.00], ["TopMetal1", 1946.76, 1575.00], ["TopMetal1", 2022.36, 1575.00], ["TopMetal1", 2097.96, 1575.00],
    ["TopMetal1", 2173.56, 1575.00], ["TopMetal1", 2249.16, 1575.00], ["TopMetal1", 2324.76, 1575.00], ["TopMetal1", 2400.36, 1575.00],
    ["TopMetal1", 2475.96, 1575.00], ["TopMetal1", 2551.56, 1575.00], ["TopMetal1", 2627.16, 1575.00], ["TopMetal1", 2702.76, 1575.00],
    ["TopMetal1", 2778.36, 1575.00], ["TopMetal1", 2853.96, 1575.00], ["TopMetal1", 2929.56, 1575.00],
    # rail at y = 1725.00
    ["TopMetal1",   56.76, 1725.00], ["TopMetal1",  132.36, 1725.00], ["TopMetal1",  207.96, 1725.00], ["TopMetal1",  283.56, 1725.00],
    ["TopMetal1",  359.16, 1725.00], ["TopMetal1",  434.76, 1725.00], ["TopMetal1",  510.36, 1725.00], ["TopMetal1",  585.96, 1725.00],
    ["TopMetal1",  661.56, 1725.00], ["TopMetal1",  737.16, 1725.00], ["TopMetal1",  812.76, 1725.00], ["TopMetal1",  888.36, 1725.00],
    ["TopMetal1",  963.96, 1725.00], ["TopMetal1", 1039.56, 1725.00], ["TopMetal1", 1115.16, 1725.00], ["TopMetal1", 1190.76, 1725.00],
    ["TopMetal1", 1266.36, 1725.00], ["TopMetal1", 1341.96, 1725.00], ["TopMetal1", 1417.56, 1725.00], ["TopMetal1", 1493.16, 1725.00],
    ["TopMetal1", 1568.76, 1725.00], ["TopMetal1", 1644.36, 1725.00], ["TopMetal1", 1719.96, 1725.00], ["TopMetal1", 1795.56, 1725.00],
    ["TopMetal1", 1871.16, 1725.00], ["TopMetal1", 1946.76, 1725.00], ["TopMetal1", 2022.36, 1725.00], ["TopMetal1", 2097.96, 1725.00],
    ["TopMetal1", 2173.56, 1725.00], ["TopMetal1", 2249.16, 1725.00], ["TopMetal1", 2324.76, 1725.00], ["TopMetal1", 2400.36, 1725.00],
    ["TopMetal1", 2475.96, 1725.00], ["TopMetal1", 2551.56, 1725.00], ["TopMetal1", 2627.16, 1725.00], ["TopMetal1", 2702.76, 1725.00],
    ["TopMetal1", 2778.36, 1725.00], ["TopMetal1", 2853.96, 1725.00], ["TopMetal1", 2929.56, 1725.00],
    # rail at y = 1875.00
    ["TopMetal1",   56.76, 1875.00], ["TopMetal1",  132.36, 1875.00], ["TopMetal1",  207.96, 1875.00], ["TopMetal1",  283.56, 1875.00],
    ["TopMetal1",  359.16, 1875.00], ["TopMetal1",  434.76, 1875.00], ["TopMetal1",  510.36, 1875.00], ["TopMetal1",  585.96, 1875.00],
    ["TopMetal1",  661.56, 1875.00], ["TopMetal1",  737.16, 1875.00], ["TopMetal1",  812.76, 1875.00], ["TopMetal1",  888.36, 1875.00],
    ["TopMetal1",  963.96, 1875.00], ["TopMetal1", 1039.56, 1875.00], ["TopMetal1", 1115.16, 1875.00], ["TopMetal1", 1190.76, 1875.00],
    ["TopMetal1", 1266.36, 1875.00], ["TopMetal1", 1341.96, 1875.00], ["TopMetal1", 1417.56, 1875.00], ["TopMetal1", 1493.16, 1875.00],
    ["TopMetal1", 1568.76, 1875.00], ["TopMetal1", 1644.36, 1875.00], ["TopMetal1", 1719.96, 1875.00], ["TopMetal1", 1795.56, 1875.00],
    ["TopMetal1", 1871.16, 1875.00], ["TopMetal1", 1946.76, 1875.00], ["TopMetal1", 2022.36, 1875.00], ["TopMetal1", 2097.96, 1875.00],
    ["TopMetal1", 2173.56, 1875.00], ["TopMetal1", 2249.16, 1875.00], ["TopMetal1", 2324.76, 1875.00], ["TopMetal1", 2400.36, 1875.00],
    ["TopMetal1", 2475.96, 1875.00], ["TopMetal1", 2551.56, 1875.00], ["TopMetal1", 2627.16, 1875.00], ["TopMetal1", 2702.76, 1875.00],
    ["TopMetal1", 2778.36, 1875.00], ["TopMetal1", 2853.96, 1875.00], ["TopMetal1", 2929.56, 1875.00],
    # rail at y = 2025.00
    ["TopMetal1",   56.76, 2025.00], ["TopMetal1",  132.36, 2025.00], ["TopMetal1",  207.96, 2025.00], ["TopMetal1",  283.56, 2025.00],
    ["TopMetal1",  359.16, 2025.00], ["TopMetal1",  434.76, 2025.00], ["TopMetal1",  510.36, 2025.00], ["TopMetal1",  585.96, 2025.00],
    ["TopMetal1",  661.56, 2025.00], ["TopMetal1",  737.16, 2025.00], ["TopMetal1",  812.76, 2025.00], ["TopMetal1",  888.36, 2025.00],
    ["TopMetal1",  963.96, 2025.00], ["TopMetal1", 1039.56, 2025.00], ["TopMetal1", 1115.16, 2025.00], ["TopMetal1", 1190.76, 2025.00],
    ["TopMetal1", 1266.36, 2025.00], ["TopMetal1", 1341.96, 2025.00], ["TopMetal1", 1417.56, 2025.00], ["TopMetal1", 1493.16, 2025.00],
    ["TopMetal1", 1568.76, 2025.00], ["TopMetal1", 1644.36, 2025.00], ["TopMetal1", 1719.96, 2025.00], ["TopMetal1", 1795.56, 2025.00],
    ["TopMetal1", 1871.16, 2025.00], ["TopMetal1", 1946.76, 2025.00], ["TopMetal1", 2022.36, 2025.00], ["TopMetal1", 2097.96, 2025.00],
    ["TopMetal1", 2173.56, 2025.00], ["TopMetal1", 2249.16, 2025.00], ["TopMetal1", 2324.76, 2025.00], ["TopMetal1", 2400.36, 2025.00],
    ["TopMetal1", 2475.96, 2025.00], ["TopMetal1", 2551.56, 2025.00], ["TopMetal1", 2627.16, 2025.00], ["TopMetal1", 2702.76, 2025.00],
    ["TopMetal1", 2778.36, 2025.00], ["TopMetal1", 2853.96, 2025.00], ["TopMetal1", 2929.56, 2025.00],
]
sources.VSS = [
    # rail at y = 150.00
    ["TopMetal1",   46.76,  150.00], ["TopMetal1",  122.36,  150.00], ["TopMetal1",  197.96,  150.00], ["TopMetal1",  273.56,  150.00],
    ["TopMetal1",  349.16,  150.00], ["TopMetal1",  424.76,  150.00], ["TopMetal1",  500.36,  150.00], ["TopMetal1",  575.96,  150.00],
    ["TopMetal1",  651.56,  150.00], ["TopMetal1",  727.16,  150.00], ["TopMetal1",  802.76,  150.00], ["TopMetal1",  878.36,  150.00],
    ["TopMetal1",  953.96,  150.00], ["TopMetal1", 1029.56,  150.00], ["TopMetal1", 1105.16,  150.00], ["TopMetal1", 1180.76,  150.00],
    ["TopMetal1", 1256.36,  150.00], ["TopMetal1", 1331.96,  150.00], ["TopMetal1", 1407.56,  150.00], ["TopMetal1", 1483.16,  150.00],
    ["TopMetal1", 1558.76,  150.00], ["TopMetal1", 1634.36,  150.00], ["TopMetal1", 1709.96,  150.00], ["TopMetal1", 1785.56,  150.00],
    ["TopMetal1", 1861.16,  150.00], ["TopMetal1", 1936.76,  150.00], ["TopMetal1", 2012.36,  150.00], ["TopMetal1", 2087.96,  150.00],
    ["TopMetal1", 2163.56,  150.00], ["TopMetal1", 2239.16,  150.00], ["TopMetal1", 2314.76,  150.00], ["TopMetal1", 2390.36,  150.00],
    ["TopMetal1", 2465.96,  150.00], ["TopMetal1", 2541.56,  150.00], ["TopMetal1", 2617.16,  150.00], ["TopMetal1", 2692.76,  150.00],
    ["TopMetal1", 2768.36,  150.00], ["TopMetal1", 2843.96,  150.00], ["TopMetal1", 2919.56,  150.00],
    # rail at y = 300.00
    ["TopMetal1",   46.76,  300.00], ["TopMetal1",  122.36,  300.00], ["TopMetal1",  197.96,  300.00], ["TopMetal1",  273.56,  300.00],
    ["TopMetal1",  349.16,  300.00], ["TopMetal1",  424.76,  300.00], ["TopMetal1",  500.36,  300.00], ["TopMetal1",  575.96,  300.00],
    ["TopMetal1",  651.56,  300.00], ["TopMetal1",  727.16,  300.00], ["TopMetal1",  802.76,  300.00], ["TopMetal1",  878.36,  300.00],
    ["TopMetal1",  953.96,  300.00], ["TopMetal1", 1029.56,  300.00], ["TopMetal1", 1105.16,  300.00], ["TopMetal1", 1180.76,  300.00],
    ["TopMetal1", 1256.36,  300.00], ["TopMetal1", 1331.96,  300.00], ["TopMetal1", 1407.56,  300.00], ["TopMetal1", 1483.16,  300.00],
    ["TopMetal1", 1558.76,  300.00], ["TopMetal1", 1634.36,  300.00], ["TopMetal1", 1709.96,  300.00], ["TopMetal1", 1785.56,  300.00],
    ["TopMetal1", 1861.16,  300.00], ["TopMetal1", 1936.76,  300.00], ["TopMetal1", 2012.36,  300.00], ["TopMetal1", 2087.96,  300.00],
    ["TopMetal1", 2163.56,  300.00], ["TopMetal1", 2239.16,  300.00], ["TopMetal1", 2314.76,  300.00], ["TopMetal1", 2390.36,  300.00],
    ["TopMetal1", 2465.96,  300.00], ["TopMetal1", 2541.56,  300.00], ["TopMetal1", 2617.16,  300.00], ["TopMetal1", 2692.76,  300.00],
    ["TopMetal1", 2768.36,  300.00], ["TopMetal1", 2843.96,  300.00], ["TopMetal1", 2919.56,  300.00],
    # rail at y = 450.00
    ["TopMetal1",   46.76,  450.00], ["TopMetal1",  122.36,  450.00], ["TopMetal1",  197.96,  450.00], ["TopMetal1",  273.56,  450.00],
    ["TopMetal1",  349.16,  450.00], ["TopMetal1",  424.76,  450.00], ["TopMetal1",  500.36,  450.00], ["TopMetal1",  575.96,  450.00],
    ["TopMetal1",  651.56,  450.00], ["TopMetal1",  727.16,  450.00], ["TopMetal1",  802.76,  450.00], ["TopMetal1",  878.36,  450.00],
    ["TopMetal1",  953.96,  450.00], ["TopMetal1", 1029.56,  450.00], ["TopMetal1", 1105.16,  450.00], ["TopMetal1", 1180.76,  450.00],
    ["TopMetal1", 1256.36,  450.00], ["TopMetal1", 1331.96,  450.00], ["TopMetal1", 1407.56,  450.00], ["TopMetal1", 1483.16,  450.00],
    ["TopMetal1", 1558.76,  450.00], ["TopMetal1", 1634.36,  450.00], ["TopMetal1", 1709.96,  450.00], ["TopMetal1", 1785.56,  450.00],
    ["TopMetal1", 1861.16,  450.00], ["TopMetal1", 1936.76,  450.00], ["TopMetal1", 2012.36,  450.00], ["TopMetal1", 2087.96,  450.00],
    ["TopMetal1", 2163.56,  450.00], ["TopMetal1", 2239.16,  450.00], ["TopMetal1", 2314.76,  450.00], ["TopMetal1", 2390.36,  450.00],
    ["TopMetal1", 2465.96,  450.00], ["TopMetal1", 2541.56,  450.00], ["TopMetal1", 2617.16,  450.00], ["TopMetal1", 2692.76,  450.00],
    ["TopMetal1", 2768.36,  450.00], ["TopMetal1", 2843.96,  450.00], ["TopMetal1", 2919.56,  450.00],
    # rail at y = 600.00
    ["TopMetal1",   46.76,  600.00], ["TopMetal1",  122.36,  600.00], ["TopMetal1",  197.96,  600.00], ["TopMetal1",  273.56,  600.00],
    ["TopMetal1",  349.16,  600.00], ["TopMetal1",  424.76,  600.00], ["TopMetal1",  500.36,  600.00], ["TopMetal1",  575.96,  600.00],
    ["TopMetal1",  651.56,  600.00], ["TopMetal1",  727.16,  600.00], ["TopMetal1",  802.76,  600.00], ["TopMetal1",  878.36,  600.00],
    ["TopMetal1",  953.96,  600.00], ["TopMetal1", 1029.56,  600.00], ["TopMetal1", 1105.16,  600.00], ["TopMetal1", 1180.76,  600.00],
    ["TopMetal1", 1256.36,  600.00], ["TopMetal1", 1331.96,  600.00], ["TopMetal1", 1407.56,  600.00], ["TopMetal1", 1483.16,  600.00],
    ["TopMetal1", 1558.76,  600.00], ["TopMetal1", 1634.36,  600.00], ["TopMetal1", 1709.96,  600.00], ["TopMetal1", 1785.56,  600.00],
    ["TopMetal1", 1861.16,  600.00], ["TopMetal1", 1936.76,  600.00], ["TopMetal1", 2012.36,  600.00], ["TopMetal1", 2087.96,  600.00],
    ["TopMetal1", 2163.56,  600.00], ["TopMetal1", 2239.16,  600.00], ["TopMetal1", 2314.76,  600.00], ["TopMetal1", 2390.36,  600.00],
    ["TopMetal1", 2465.96,  600.00], ["TopMetal1", 2541.56,  600.00], ["TopMetal1", 2617.16,  600.00], ["TopMetal1", 2692.76,  600.00],
    ["TopMetal1", 2768.36,  600.00], ["TopMetal1", 2843.96,  600.00], ["TopMetal1", 2919.56,  600.00],
    # rail at y = 750.00
    ["TopMetal1",   46.76,  750.00], ["TopMetal1",  122.36,  750.00], ["TopMetal1",  197.96,  750.00], ["TopMetal1",  273.56,  750.00],
    ["TopMetal1",  349.16,  750.00], ["TopMetal1",  424.76,  750.00], ["TopMetal1",  500.36,  750.00], ["TopMetal1",  575.96,  750.00],
    ["TopMetal1",  651.56,  750.00], ["TopMetal1",  727.16,  750.00], ["TopMetal1",  802.76,  750.00], ["TopMetal1",  878.36,  750.00],
    ["TopMetal1",  953.96,  750.00], ["TopMetal1", 1029.56,  750.00], ["TopMetal1", 1105.16,  750.00], ["TopMetal1", 1180.76,  750.00],
    ["TopMetal1", 1256.36,  750.00], ["TopMetal1", 1331.96,  750.00], ["TopMetal1", 1407.56,  750.00], ["TopMetal1", 1483.16,  750.00],
    ["TopMetal1", 1558.76,  750.00], ["TopMetal1", 1634.36,  750.00], ["TopMetal1", 1709.96,  750.00], ["TopMetal1", 1785.56,  750.00],
    ["TopMetal1", 1861.16,  750.00], ["TopMetal1", 1936.76,  750.00], ["TopMetal1", 2012.36,  750.00], ["TopMetal1", 2087.96,  750.00],
    ["TopMetal1", 2163.56,  750.00], ["TopMetal1", 2239.16,  750.00], ["TopMetal1", 2314.76,  750.00], ["TopMetal1", 2390.36,  750.00],
    ["TopMetal1", 2465.96,  750.00], ["TopMetal1", 2541.56,  750.00], ["TopMetal1", 2617.16,  750.00], ["TopMetal1", 2692.76,  750.00],
    ["TopMetal1", 2768.36,  750.00], ["TopMetal1", 2843.96,  750.00], ["TopMetal1", 2919.56,  750.00],
    # rail at y = 900.00
    ["TopMetal1",   46.76,  900.00], ["TopMetal1",  122.36,  900.00], ["TopMetal1",  197.96,  900.00], ["TopMetal1",  273.56,  900.00],
    ["TopMetal1",  349.16,  900.00], ["TopMetal1",  424.76,  900.00], ["TopMetal1",  500.36,  900.00], ["TopMetal1",  575.96,  900.00],
    ["TopMetal1",  651.56,  900.00], ["TopMetal1",  727.16,  900.00], ["TopMetal1",  802.76,  900.00], ["TopMetal1",  878.36,  900.00],
    ["TopMetal1",  953.96,  900.00], ["TopMetal1", 1029.56,  900.00], ["TopMetal1", 1105.16,  900.00], ["TopMetal1", 1180.76,  900.00],
    ["TopMetal1", 1256.36,  900.00], ["TopMetal1", 1331.96,  900.00], ["TopMetal1", 1407.56,  900.00], ["TopMetal1", 1483.16,  900.00],
    ["TopMetal1", 1558.76,  900.00], ["TopMetal1", 1634.36,  900.00], ["TopMetal1", 1709.96,  900.00], ["TopMetal1", 1785.56,  900.00],
    ["TopMetal1", 1861.16,  900.00], ["TopMetal1", 1936.76,  900.00], ["TopMetal1", 2012.36,  900.00], ["TopMetal1", 2087.96,  900.00],
    ["TopMetal1", 2163.56,  900.00], ["TopMetal1", 2239.16,  900.00], ["TopMetal1", 2314.76,  900.00], ["TopMetal1", 2390.36,  900.00],
    ["TopMetal1", 2465.96,  900.00], ["TopMetal1", 2541.56,  900.00], ["TopMetal1", 2617.16,  900.00], ["TopMetal1", 2692.76,  900.00],
    ["TopMetal1", 2768.36,  900.00], ["TopMetal1", 2843.96,  900.00], ["TopMetal1", 2919.56,  900.00],
    # rail at y = 1050.00
    ["TopMetal1",   46.76, 1050.00], ["TopMetal1",  122.36, 1050.00], ["TopMetal1",  197.96, 1050.00], ["TopMetal1",  273.56, 1050.00],
    ["TopMetal1",  349.16, 1050.00], ["TopMetal1",  424.76, 1050.00], ["TopMetal1",  500.36, 1050.00], ["TopMetal1",  575.96, 1050.00],
    ["TopMetal1",  651.56, 1050.00], ["TopMetal1",  727.16, 1050.00], ["TopMetal1",  802.76, 1050.00], ["TopMetal1",  878.36, 1050.00],
    ["TopMetal1",  953.96, 1050.00], ["TopMetal1", 1029.56, 1050.00], ["TopMetal1", 1105.16, 1050.00], ["TopMetal1", 1180.76, 1050.00],
    ["TopMetal1", 1256.36, 1050.00], ["TopMetal1", 1331.96, 1050.00], ["TopMetal1", 1407.56, 1050.00], ["TopMetal1", 1483.16, 1050.00],
    ["TopMetal1", 1558.76, 1050.00], ["TopMetal1", 1634.36, 1050.00], ["TopMetal1", 1709.96, 1050.00], ["TopMetal1", 1785.56, 1050.00],
    ["TopMetal1", 1861.16, 1050.00], ["TopMetal1", 1936.76, 1050.00], ["TopMetal1", 2012.36, 1050.00], ["TopMetal1", 2087.96, 1050.00],
    ["TopMetal1", 2163.56, 1050.00], ["TopMetal1", 2239.16, 1050.00], ["TopMetal1", 2314.76, 1050.00], ["TopMetal1", 2390.36, 1050.00],
    ["TopMetal1", 2465.96, 1050.00], ["TopMetal1", 2541.56, 1050.00], ["TopMetal1", 2617.16, 1050.00], ["TopMetal1", 2692.76, 1050.00],
    ["TopMetal1", 2768.36, 1050.00], ["TopMetal1", 2843.96, 1050.00], ["TopMetal1", 2919.56, 1050.00],
    # rail at y = 1200.00
    ["TopMetal1",   46.76, 1200.00], ["TopMetal1",  122.36, 1200.00], ["TopMetal1",  197.96, 1200.00], ["TopMetal1",  273.56, 1200.00],
    ["TopMetal1",  349.16, 1200.00], ["TopMetal1",  424.76, 1200.00], ["TopMetal1",  500.36, 1200.00], ["TopMetal1",  575.96, 1200.00],
    ["TopMetal1",  651.56, 1200.00], ["TopMetal1",  727.16, 1200.00], ["TopMetal1",  802.76, 1200.00], ["TopMetal1",  878.36, 1200.00],
    ["TopMetal1",  953.96, 1200.00], ["TopMetal1", 1029.56, 1200.00], ["TopMetal1", 1105.16, 1200.00], ["TopMetal1", 1180.76, 1200.00],
    ["TopMetal1", 1256.36, 1200.00], ["TopMetal1", 1331.96, 1200.00], ["TopMetal1", 1407.56, 1200.00], ["TopMetal1", 1483.16, 1200.00],
    ["TopMetal1", 1558.76, 1200.00], ["TopMetal1", 1634.36, 1200.00], ["TopMetal1", 1709.96, 1200.00], ["TopMetal1", 1785.56, 1200.00],
    ["TopMetal1", 1861.16, 1200.00], ["TopMetal1", 1936.76, 1200.00], ["TopMetal1", 2012.36, 1200.00], ["TopMetal1", 2087.96, 1200.00],
    ["TopMetal1", 2163.56, 1200.00], ["TopMetal1", 2239.16, 1200.00], ["TopMetal1", 2314.76, 1200.00], ["TopMetal1", 2390.36, 1200.00],
    ["TopMetal1", 2465.96, 1200.00], ["TopMetal1", 2541.56, 1200.00], ["TopMetal1", 2617.16, 1200.00], ["TopMetal1", 2692.76, 1200.00],
    ["TopMetal1", 2768.36, 1200.00], ["TopMetal1", 2843.96, 1200.00], ["TopMetal1", 2919.56, 1200.00],
    # rail at y = 1350.00
    ["TopMetal1",   46.76, 1350.00], ["TopMetal1",  122.36, 1350.00], ["TopMetal1",  197.96, 1350.00], ["TopMetal1",  273.56, 1350.00],
    ["TopMetal1",  349.16, 1350.00], ["TopMetal1",  424.76, 1350.00], ["TopMetal1",  500.36, 1350.00], ["TopMetal1",  575.96, 1350.00],
    ["TopMetal1",  651.56, 1350.00], ["TopMetal1",  727.16, 1350.00], ["TopMetal1",  802.76, 1350.00], ["TopMetal1",  878.36, 1350.00],
    ["TopMetal1",  953.96, 1350.00], ["TopMetal1", 1029.56, 1350.00], ["TopMetal1", 1105.16, 1350.00], ["TopMetal1", 1180.76, 1350.00],
    ["TopMetal1", 1256.36, 1350.00], ["TopMetal1", 1331.96, 1350.00], ["TopMetal1", 1407.56, 1350.00], ["TopMetal1", 1483.16, 1350.00],
    ["TopMetal1", 1558.76, 1350.00], ["TopMetal1", 1634.36, 1350.00], ["TopMetal1", 1709.96, 1350.00], ["TopMetal1", 1785.56, 1350.00],
    ["TopMetal1", 1861.16, 1350.00], ["TopMetal1", 1936.76, 1350.00], ["TopMetal1", 2012.36, 1350.00], ["TopMetal1", 2087.96, 1350.00],
    ["TopMetal1", 2163.56, 1350.00], ["TopMetal1", 2239.16, 1350.00], ["TopMetal1", 2314.76, 1350.00], ["TopMetal1", 2390.36, 1350.00],
    ["TopMetal1", 2465.96, 1350.00], ["TopMetal1", 2541.56, 1350.00], ["TopMetal1", 2617.16, 1350.00], ["TopMetal1", 2692.76, 1350.00],
    ["TopMetal1", 2768.36, 1350.00], ["TopMetal1", 2843.96, 1350.00], ["TopMetal1", 2919.56, 1350.00],
    # rail at y = 1500.00
    ["TopMetal1",   46.76, 1500.00], ["TopMetal1",  122.36, 1500.00], ["TopMetal1",  197.96, 1500.00], ["TopMetal1",  273.56, 1500.00],
    ["TopMetal1",  349.16, 1500.00], ["TopMetal1",  424.76, 1500.00], ["TopMetal1",  500.36, 1500.00], ["TopMetal1",  575.96, 1500.00],
    ["TopMetal1",  651.56, 1500.00], ["TopMetal1",  727.16, 1500.00], ["TopMetal1",  802.76, 1500.00], ["TopMetal1",  878.36, 1500.00],
    ["TopMetal1",  953.96, 1500.00], ["TopMetal1", 1029.56, 1500.00], ["TopMetal1", 1105.16, 1500.00], ["TopMetal1", 1180.76, 1500.00],
    ["TopMetal1", 1256.36, 1500.00], ["TopMetal1", 1331.96, 1500.00], ["TopMetal1", 1407.56, 1500.00], ["TopMetal1", 1483.16, 1500.00],
    ["TopMetal1", 1558.76, 1500.00], ["TopMetal1", 1634.36, 1500.00], ["TopMetal1", 1709.96, 1500.00], ["TopMetal1", 1785.56, 1500.00],
    ["TopMetal1", 1861.16, 1500.00], ["TopMetal1", 1936.76, 1500.00], ["TopMetal1", 2012.36, 1500.00], ["TopMetal1", 2087.96, 1500.00],
    ["TopMetal1", 2163.56, 1500.00], ["TopMetal1", 2239.16, 1500.00], ["TopMetal1", 2314.76, 1500.00], ["TopMetal1", 2390.36, 1500.00],
    ["TopMetal1", 2465.96, 1500.00], ["TopMetal1", 2541.56, 1500.00], ["TopMetal1", 2617.16, 1500.00], ["TopMetal1", 2692.76, 1500.00],
    ["TopMetal1", 2768.36, 1500.00], ["TopMetal1", 2843.96, 1500.00], ["TopMetal1", 2919.56, 1500.00],
    # rail at y = 1650.00
    ["TopMetal1",   46.76, 1650.00], ["TopMetal1",  122.36, 1650.00], ["TopMetal1",  197.96, 1650.00], ["TopMetal1",  273.56, 1650.00],
    ["TopMetal1",  349.16, 1650.00], ["TopMetal1",  424.76, 1650.00], ["TopMetal1",  500.36, 1650.00], ["TopMetal1",  575.96, 1650.00],
    ["TopMetal1",  651.56, 1650.00], ["TopMetal1",  727.16, 1650.00], ["TopMetal1",  802.76, 1650.00], ["TopMetal1",  878.36, 1650.00],
    ["TopMetal1",  953.96, 1650.00], ["TopMetal1", 1029.56, 1650.00], ["TopMetal1", 1105.16, 1650.00], ["TopMetal1", 1180.76, 1650.00],
    ["TopMetal1", 1256.36, 1650.00], ["TopMetal1", 1331.96, 1650.00], ["TopMetal1", 1407.56, 1650.00], ["TopMetal1", 1483.16, 1650.00],
    ["TopMetal1", 1558.76, 1650.00], ["TopMetal1", 1634.36, 1650.00], ["TopMetal1", 1709.96, 1650.00], ["TopMetal1", 1785.56, 1650.00],
    ["TopMetal1", 1861.16, 1650.00], ["TopMetal1", 1936.76, 1650.00], ["TopMetal1", 2012.36, 1650.00], ["TopMetal1", 2087.96, 1650.00],
    ["TopMetal1", 2163.56, 1650.00], ["TopMetal1", 2239.16, 1650.00], ["TopMetal1", 2314.76, 1650.00], ["TopMetal1", 2390.36, 1650.00],
    ["TopMetal1", 2465.96, 1650.00], ["TopMetal1", 2541.56, 1650.00], ["TopMetal1", 2617.16, 1650.00], ["TopMetal1", 2692.76, 1650.00],
    ["TopMetal1", 2768.36, 1650.00], ["TopMetal1", 2843.96, 1650.00], ["TopMetal1", 2919.56, 1650.00],
    # rail at y = 1800.00
    ["TopMetal1",   46.76, 1800.00], ["TopMetal1",  122.36, 1800.00], ["TopMetal1",  197.96, 1800.00], ["TopMetal1",  273.56, 1800.00],
    ["TopMetal1",  349.16, 1800.00], ["TopMetal1",  424.76, 1800.00], ["TopMetal1",  500.36, 1800.00], ["TopMetal1",  575.96, 1800.00],
    ["TopMetal1",  651.56, 1800.00], ["TopMetal1",  727.16, 1800.00], ["TopMetal1",  802.76, 1800.00], ["TopMetal1",  878.36, 1800.00],
    ["TopMetal1",  953.96, 1800.00], ["TopMetal1", 1029.56, 1800.00], ["TopMetal1", 1105.16, 1800.00], ["TopMetal1", 1180.76, 1800.00],
    ["TopMetal1", 1256.36, 1800.00], ["TopMetal1", 1331.96, 1800.00], ["TopMetal1", 1407.56, 1800.00], ["TopMetal1", 1483.16, 1800.00],
    ["TopMetal1", 1558.76, 1800.00], ["TopMetal1", 1634.36, 1800.00], ["TopMetal1", 1709.96, 1800.00], ["TopMetal1", 1785.56, 1800.00],
    ["TopMetal1", 1861.16, 1800.00], ["TopMetal1", 1936.76, 1800.00], ["TopMetal1", 2012.36, 1800.00], ["TopMetal1", 2087.96, 1800.00],
    ["TopMetal1", 2163.56, 1800.00], ["TopMetal1", 2239.16, 1800.00], ["TopMetal1", 2314.76, 1800.00], ["TopMetal1", 2390.36, 1800.00],
    ["TopMetal1", 2465.96, 1800.00], ["TopMetal1", 2541.56, 1800.00], ["TopMetal1", 2617.16, 1800.00], ["TopMetal1", 2692.76, 1800.00],
    ["TopMetal1", 2768.36, 1800.00], ["TopMetal1", 2843.96, 1800.00], ["TopMetal1", 2919.56, 1800.00],
    # rail at y = 1950.00
    ["TopMetal1",   46.76, 1950.00], ["TopMetal1",  122.36, 1950.00], ["TopMetal1",  197.96, 1950.00], ["TopMetal1",  273.56, 1950.00],
    ["TopMetal1",  349.16, 1950.00], ["TopMetal1",  424.76, 1950.00], ["TopMetal1",  500.36, 1950.00], ["TopMetal1",  575.96, 1950.00],
    ["TopMetal1",  651.56, 1950.00], ["TopMetal1",  727.16, 1950.00], ["TopMetal1",  802.76, 1950.00], ["TopMetal1",  878.36, 1950.00],
    ["TopMetal1",  953.96, 1950.00], ["TopMetal1", 1029.56, 1950.00], ["TopMetal1", 1105.16, 1950.00], ["TopMetal1", 1180.76, 1950.00],
    ["TopMetal1", 1256.36, 1950.00], ["TopMetal1", 1331.96, 1950.00], ["TopMetal1", 1407.56, 1950.00], ["TopMetal1", 1483.16, 1950.00],
    ["TopMetal1", 1558.76, 1950.00], ["TopMetal1", 1634.36, 1950.00], ["TopMetal1", 1709.96, 1950.00], ["TopMetal1", 1785.56, 1950.00],
    ["TopMetal1", 1861.16, 1950.00], ["TopMetal1", 1936.76, 1950.00], ["TopMetal1", 2012.36, 1950.00], ["TopMetal1", 2087.96, 1950.00],
    ["TopMetal1", 2163.56, 1950.00], ["TopMetal1", 2239.16, 1950.00], ["TopMetal1", 2314.76, 1950.00], ["TopMetal1", 2390.36, 1950.00],
    ["TopMetal1", 2465.96, 1950.00], ["TopMetal1", 2541.56, 1950.00], ["TopMetal1", 2617.16, 1950.00], ["TopMetal1", 2692.76, 1950.00],
    ["TopMetal1", 2768.36, 1950.00], ["TopMetal1", 2843.96, 1950.00], ["TopMetal1", 2919.56, 1950.00],
    # rail at y = 2100.00
    ["TopMetal1",   46.76, 2100.00], ["TopMetal1",  122.36, 2100.00], ["TopMetal1",  197.96, 2100.00], ["TopMetal1",  273.56, 2100.00],
    ["TopMetal1",  349.16, 2100.00], ["TopMetal1",  424.76, 2100.00], ["TopMetal1",  500.36, 2100.00], ["TopMetal1",  575.96, 2100.00],
    ["TopMetal1",  651.56, 2100.00], ["TopMetal1",  727.16, 2100.00], ["TopMetal1",  802.76, 2100.00], ["TopMetal1",  878.36, 2100.00],
    ["TopMetal1",  953.96, 2100.00], ["TopMetal1", 1029.56, 2100.00], ["TopMetal1", 1105.16, 2100.00], ["TopMetal1", 1180.76, 2100.00],
    ["TopMetal1", 1256.36, 2100.00], ["TopMetal1", 1331.96, 2100.00], ["TopMetal1", 1407.56, 2100.00], ["TopMetal1", 1483.16, 2100.00],
    ["TopMetal1", 1558.76, 2100.00], ["TopMetal1", 1634.36, 2100.00], ["TopMetal1", 1709.96, 2100.00], ["TopMetal1", 1785.56, 2100.00],
    ["TopMetal1", 1861.16, 2100.00], ["TopMetal1", 1936.76, 2100.00], ["TopMetal1", 2012.36, 2100.00], ["TopMetal1", 2087.96, 2100.00],
    ["TopMetal1", 2163.56, 2100.00], ["TopMetal1", 2239.16, 2100.00], ["TopMetal1", 2314.76, 2100.00], ["TopMetal1", 2390.36, 2100.00],
    ["TopMetal1", 2465.96, 2100.00], ["TopMetal1", 2541.56, 2100.00], ["TopMetal1", 2617.16, 2100.00], ["TopMetal1", 2692.76, 2100.00],
    ["TopMetal1", 2768.36, 2100.00], ["TopMetal1", 2843.96, 2100.00], ["TopMetal1", 2919.56, 2100.00],
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]",
          "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]",
          "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
          "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "bursts start on 64-bit beats (address bits 31:3) and hold 1 to 8 beats, so the low address bits and the top length bits are 0"

[[allow]]
what   = "unread_input"
names  = ["pix_tdata[14]", "pix_tdata[15]", "reg_addr[0]", "reg_addr[1]"]
reason = "pixels are 14 bits on the 16-bit stream, and register addresses are word aligned"
