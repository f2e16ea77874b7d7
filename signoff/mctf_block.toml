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
    ["TopMetal1",   21.16,   75.00], ["TopMetal1",   96.76,   75.00], ["TopMetal1",  172.36,   75.00], ["TopMetal1",  247.96,   75.00],
    ["TopMetal1",  323.56,   75.00], ["TopMetal1",  399.16,   75.00], ["TopMetal1",  474.76,   75.00], ["TopMetal1",  550.36,   75.00],
    ["TopMetal1",  625.96,   75.00], ["TopMetal1",  701.56,   75.00], ["TopMetal1",  777.16,   75.00], ["TopMetal1",  852.76,   75.00],
    ["TopMetal1",  928.36,   75.00], ["TopMetal1", 1003.96,   75.00], ["TopMetal1", 1079.56,   75.00], ["TopMetal1", 1155.16,   75.00],
    ["TopMetal1", 1230.76,   75.00], ["TopMetal1", 1306.36,   75.00], ["TopMetal1", 1381.96,   75.00], ["TopMetal1", 1457.56,   75.00],
    ["TopMetal1", 1533.16,   75.00], ["TopMetal1", 1608.76,   75.00], ["TopMetal1", 1684.36,   75.00], ["TopMetal1", 1759.96,   75.00],
    ["TopMetal1", 1835.56,   75.00], ["TopMetal1", 1911.16,   75.00], ["TopMetal1", 1986.76,   75.00], ["TopMetal1", 2062.36,   75.00],
    ["TopMetal1", 2137.96,   75.00], ["TopMetal1", 2213.56,   75.00], ["TopMetal1", 2289.16,   75.00], ["TopMetal1", 2364.76,   75.00],
    ["TopMetal1", 2440.36,   75.00], ["TopMetal1", 2515.96,   75.00], ["TopMetal1", 2591.56,   75.00], ["TopMetal1", 2667.16,   75.00],
    # rail at y = 225.00
    ["TopMetal1",   21.16,  225.00], ["TopMetal1",   96.76,  225.00], ["TopMetal1",  172.36,  225.00], ["TopMetal1",  247.96,  225.00],
    ["TopMetal1",  323.56,  225.00], ["TopMetal1",  399.16,  225.00], ["TopMetal1",  474.76,  225.00], ["TopMetal1",  550.36,  225.00],
    ["TopMetal1",  625.96,  225.00], ["TopMetal1",  701.56,  225.00], ["TopMetal1",  777.16,  225.00], ["TopMetal1",  852.76,  225.00],
    ["TopMetal1",  928.36,  225.00], ["TopMetal1", 1003.96,  225.00], ["TopMetal1", 1079.56,  225.00], ["TopMetal1", 1155.16,  225.00],
    ["TopMetal1", 1230.76,  225.00], ["TopMetal1", 1306.36,  225.00], ["TopMetal1", 1381.96,  225.00], ["TopMetal1", 1457.56,  225.00],
    ["TopMetal1", 1533.16,  225.00], ["TopMetal1", 1608.76,  225.00], ["TopMetal1", 1684.36,  225.00], ["TopMetal1", 1759.96,  225.00],
    ["TopMetal1", 1835.56,  225.00], ["TopMetal1", 1911.16,  225.00], ["TopMetal1", 1986.76,  225.00], ["TopMetal1", 2062.36,  225.00],
    ["TopMetal1", 2137.96,  225.00], ["TopMetal1", 2213.56,  225.00], ["TopMetal1", 2289.16,  225.00], ["TopMetal1", 2364.76,  225.00],
    ["TopMetal1", 2440.36,  225.00], ["TopMetal1", 2515.96,  225.00], ["TopMetal1", 2591.56,  225.00], ["TopMetal1", 2667.16,  225.00],
    # rail at y = 375.00
    ["TopMetal1",   21.16,  375.00], ["TopMetal1",   96.76,  375.00], ["TopMetal1",  172.36,  375.00], ["TopMetal1",  247.96,  375.00],
    ["TopMetal1",  323.56,  375.00], ["TopMetal1",  399.16,  375.00], ["TopMetal1",  474.76,  375.00], ["TopMetal1",  550.36,  375.00],
    ["TopMetal1",  625.96,  375.00], ["TopMetal1",  701.56,  375.00], ["TopMetal1",  777.16,  375.00], ["TopMetal1",  852.76,  375.00],
    ["TopMetal1",  928.36,  375.00], ["TopMetal1", 1003.96,  375.00], ["TopMetal1", 1079.56,  375.00], ["TopMetal1", 1155.16,  375.00],
    ["TopMetal1", 1230.76,  375.00], ["TopMetal1", 1306.36,  375.00], ["TopMetal1", 1381.96,  375.00], ["TopMetal1", 1457.56,  375.00],
    ["TopMetal1", 1533.16,  375.00], ["TopMetal1", 1608.76,  375.00], ["TopMetal1", 1684.36,  375.00], ["TopMetal1", 1759.96,  375.00],
    ["TopMetal1", 1835.56,  375.00], ["TopMetal1", 1911.16,  375.00], ["TopMetal1", 1986.76,  375.00], ["TopMetal1", 2062.36,  375.00],
    ["TopMetal1", 2137.96,  375.00], ["TopMetal1", 2213.56,  375.00], ["TopMetal1", 2289.16,  375.00], ["TopMetal1", 2364.76,  375.00],
    ["TopMetal1", 2440.36,  375.00], ["TopMetal1", 2515.96,  375.00], ["TopMetal1", 2591.56,  375.00], ["TopMetal1", 2667.16,  375.00],
    # rail at y = 525.00
    ["TopMetal1",   21.16,  525.00], ["TopMetal1",   96.76,  525.00], ["TopMetal1",  172.36,  525.00], ["TopMetal1",  247.96,  525.00],
    ["TopMetal1",  323.56,  525.00], ["TopMetal1",  399.16,  525.00], ["TopMetal1",  474.76,  525.00], ["TopMetal1",  550.36,  525.00],
    ["TopMetal1",  625.96,  525.00], ["TopMetal1",  701.56,  525.00], ["TopMetal1",  777.16,  525.00], ["TopMetal1",  852.76,  525.00],
    ["TopMetal1",  928.36,  525.00], ["TopMetal1", 1003.96,  525.00], ["TopMetal1", 1079.56,  525.00], ["TopMetal1", 1155.16,  525.00],
    ["TopMetal1", 1230.76,  525.00], ["TopMetal1", 1306.36,  525.00], ["TopMetal1", 1381.96,  525.00], ["TopMetal1", 1457.56,  525.00],
    ["TopMetal1", 1533.16,  525.00], ["TopMetal1", 1608.76,  525.00], ["TopMetal1", 1684.36,  525.00], ["TopMetal1", 1759.96,  525.00],
    ["TopMetal1", 1835.56,  525.00], ["TopMetal1", 1911.16,  525.00], ["TopMetal1", 1986.76,  525.00], ["TopMetal1", 2062.36,  525.00],
    ["TopMetal1", 2137.96,  525.00], ["TopMetal1", 2213.56,  525.00], ["TopMetal1", 2289.16,  525.00], ["TopMetal1", 2364.76,  525.00],
    ["TopMetal1", 2440.36,  525.00], ["TopMetal1", 2515.96,  525.00], ["TopMetal1", 2591.56,  525.00], ["TopMetal1", 2667.16,  525.00],
    # rail at y = 675.00
    ["TopMetal1",   21.16,  675.00], ["TopMetal1",   96.76,  675.00], ["TopMetal1",  172.36,  675.00], ["TopMetal1",  247.96,  675.00],
    ["TopMetal1",  323.56,  675.00], ["TopMetal1",  399.16,  675.00], ["TopMetal1",  474.76,  675.00], ["TopMetal1",  550.36,  675.00],
    ["TopMetal1",  625.96,  675.00], ["TopMetal1",  701.56,  675.00], ["TopMetal1",  777.16,  675.00], ["TopMetal1",  852.76,  675.00],
    ["TopMetal1",  928.36,  675.00], ["TopMetal1", 1003.96,  675.00], ["TopMetal1", 1079.56,  675.00], ["TopMetal1", 1155.16,  675.00],
    ["TopMetal1", 1230.76,  675.00], ["TopMetal1", 1306.36,  675.00], ["TopMetal1", 1381.96,  675.00], ["TopMetal1", 1457.56,  675.00],
    ["TopMetal1", 1533.16,  675.00], ["TopMetal1", 1608.76,  675.00], ["TopMetal1", 1684.36,  675.00], ["TopMetal1", 1759.96,  675.00],
    ["TopMetal1", 1835.56,  675.00], ["TopMetal1", 1911.16,  675.00], ["TopMetal1", 1986.76,  675.00], ["TopMetal1", 2062.36,  675.00],
    ["TopMetal1", 2137.96,  675.00], ["TopMetal1", 2213.56,  675.00], ["TopMetal1", 2289.16,  675.00], ["TopMetal1", 2364.76,  675.00],
    ["TopMetal1", 2440.36,  675.00], ["TopMetal1", 2515.96,  675.00], ["TopMetal1", 2591.56,  675.00], ["TopMetal1", 2667.16,  675.00],
    # rail at y = 825.00
    ["TopMetal1",   21.16,  825.00], ["TopMetal1",   96.76,  825.00], ["TopMetal1",  172.36,  825.00], ["TopMetal1",  247.96,  825.00],
    ["TopMetal1",  323.56,  825.00], ["TopMetal1",  399.16,  825.00], ["TopMetal1",  474.76,  825.00], ["TopMetal1",  550.36,  825.00],
    ["TopMetal1",  625.96,  825.00], ["TopMetal1",  701.56,  825.00], ["TopMetal1",  777.16,  825.00], ["TopMetal1",  852.76,  825.00],
    ["TopMetal1",  928.36,  825.00], ["TopMetal1", 1003.96,  825.00], ["TopMetal1", 1079.56,  825.00], ["TopMetal1", 1155.16,  825.00],
    ["TopMetal1", 1230.76,  825.00], ["TopMetal1", 1306.36,  825.00], ["TopMetal1", 1381.96,  825.00], ["TopMetal1", 1457.56,  825.00],
    ["TopMetal1", 1533.16,  825.00], ["TopMetal1", 1608.76,  825.00], ["TopMetal1", 1684.36,  825.00], ["TopMetal1", 1759.96,  825.00],
    ["TopMetal1", 1835.56,  825.00], ["TopMetal1", 1911.16,  825.00], ["TopMetal1", 1986.76,  825.00], ["TopMetal1", 2062.36,  825.00],
    ["TopMetal1", 2137.96,  825.00], ["TopMetal1", 2213.56,  825.00], ["TopMetal1", 2289.16,  825.00], ["TopMetal1", 2364.76,  825.00],
    ["TopMetal1", 2440.36,  825.00], ["TopMetal1", 2515.96,  825.00], ["TopMetal1", 2591.56,  825.00], ["TopMetal1", 2667.16,  825.00],
    # rail at y = 975.00
    ["TopMetal1",   21.16,  975.00], ["TopMetal1",   96.76,  975.00], ["TopMetal1",  172.36,  975.00], ["TopMetal1",  247.96,  975.00],
    ["TopMetal1",  323.56,  975.00], ["TopMetal1",  399.16,  975.00], ["TopMetal1",  474.76,  975.00], ["TopMetal1",  550.36,  975.00],
    ["TopMetal1",  625.96,  975.00], ["TopMetal1",  701.56,  975.00], ["TopMetal1",  777.16,  975.00], ["TopMetal1",  852.76,  975.00],
    ["TopMetal1",  928.36,  975.00], ["TopMetal1", 1003.96,  975.00], ["TopMetal1", 1079.56,  975.00], ["TopMetal1", 1155.16,  975.00],
    ["TopMetal1", 1230.76,  975.00], ["TopMetal1", 1306.36,  975.00], ["TopMetal1", 1381.96,  975.00], ["TopMetal1", 1457.56,  975.00],
    ["TopMetal1", 1533.16,  975.00], ["TopMetal1", 1608.76,  975.00], ["TopMetal1", 1684.36,  975.00], ["TopMetal1", 1759.96,  975.00],
    ["TopMetal1", 1835.56,  975.00], ["TopMetal1", 1911.16,  975.00], ["TopMetal1", 1986.76,  975.00], ["TopMetal1", 2062.36,  975.00],
    ["TopMetal1", 2137.96,  975.00], ["TopMetal1", 2213.56,  975.00], ["TopMetal1", 2289.16,  975.00], ["TopMetal1", 2364.76,  975.00],
    ["TopMetal1", 2440.36,  975.00], ["TopMetal1", 2515.96,  975.00], ["TopMetal1", 2591.56,  975.00], ["TopMetal1", 2667.16,  975.00],
    # rail at y = 1125.00
    ["TopMetal1",   21.16, 1125.00], ["TopMetal1",   96.76, 1125.00], ["TopMetal1",  172.36, 1125.00], ["TopMetal1",  247.96, 1125.00],
    ["TopMetal1",  323.56, 1125.00], ["TopMetal1",  399.16, 1125.00], ["TopMetal1",  474.76, 1125.00], ["TopMetal1",  550.36, 1125.00],
    ["TopMetal1",  625.96, 1125.00], ["TopMetal1",  701.56, 1125.00], ["TopMetal1",  777.16, 1125.00], ["TopMetal1",  852.76, 1125.00],
    ["TopMetal1",  928.36, 1125.00], ["TopMetal1", 1003.96, 1125.00], ["TopMetal1", 1079.56, 1125.00], ["TopMetal1", 1155.16, 1125.00],
    ["TopMetal1", 1230.76, 1125.00], ["TopMetal1", 1306.36, 1125.00], ["TopMetal1", 1381.96, 1125.00], ["TopMetal1", 1457.56, 1125.00],
    ["TopMetal1", 1533.16, 1125.00], ["TopMetal1", 1608.76, 1125.00], ["TopMetal1", 1684.36, 1125.00], ["TopMetal1", 1759.96, 1125.00],
    ["TopMetal1", 1835.56, 1125.00], ["TopMetal1", 1911.16, 1125.00], ["TopMetal1", 1986.76, 1125.00], ["TopMetal1", 2062.36, 1125.00],
    ["TopMetal1", 2137.96, 1125.00], ["TopMetal1", 2213.56, 1125.00], ["TopMetal1", 2289.16, 1125.00], ["TopMetal1", 2364.76, 1125.00],
    ["TopMetal1", 2440.36, 1125.00], ["TopMetal1", 2515.96, 1125.00], ["TopMetal1", 2591.56, 1125.00], ["TopMetal1", 2667.16, 1125.00],
    # rail at y = 1275.00
    ["TopMetal1",   21.16, 1275.00], ["TopMetal1",   96.76, 1275.00], ["TopMetal1",  172.36, 1275.00], ["TopMetal1",  247.96, 1275.00],
    ["TopMetal1",  323.56, 1275.00], ["TopMetal1",  399.16, 1275.00], ["TopMetal1",  474.76, 1275.00], ["TopMetal1",  550.36, 1275.00],
    ["TopMetal1",  625.96, 1275.00], ["TopMetal1",  701.56, 1275.00], ["TopMetal1",  777.16, 1275.00], ["TopMetal1",  852.76, 1275.00],
    ["TopMetal1",  928.36, 1275.00], ["TopMetal1", 1003.96, 1275.00], ["TopMetal1", 1079.56, 1275.00], ["TopMetal1", 1155.16, 1275.00],
    ["TopMetal1", 1230.76, 1275.00], ["TopMetal1", 1306.36, 1275.00], ["TopMetal1", 1381.96, 1275.00], ["TopMetal1", 1457.56, 1275.00],
    ["TopMetal1", 1533.16, 1275.00], ["TopMetal1", 1608.76, 1275.00], ["TopMetal1", 1684.36, 1275.00], ["TopMetal1", 1759.96, 1275.00],
    ["TopMetal1", 1835.56, 1275.00], ["TopMetal1", 1911.16, 1275.00], ["TopMetal1", 1986.76, 1275.00], ["TopMetal1", 2062.36, 1275.00],
    ["TopMetal1", 2137.96, 1275.00], ["TopMetal1", 2213.56, 1275.00], ["TopMetal1", 2289.16, 1275.00], ["TopMetal1", 2364.76, 1275.00],
    ["TopMetal1", 2440.36, 1275.00], ["TopMetal1", 2515.96, 1275.00], ["TopMetal1", 2591.56, 1275.00], ["TopMetal1", 2667.16, 1275.00],
    # rail at y = 1425.00
    ["TopMetal1",   21.16, 1425.00], ["TopMetal1",   96.76, 1425.00], ["TopMetal1",  172.36, 1425.00], ["TopMetal1",  247.96, 1425.00],
    ["TopMetal1",  323.56, 1425.00], ["TopMetal1",  399.16, 1425.00], ["TopMetal1",  474.76, 1425.00], ["TopMetal1",  550.36, 1425.00],
    ["TopMetal1",  625.96, 1425.00], ["TopMetal1",  701.56, 1425.00], ["TopMetal1",  777.16, 1425.00], ["TopMetal1",  852.76, 1425.00],
    ["TopMetal1",  928.36, 1425.00], ["TopMetal1", 1003.96, 1425.00], ["TopMetal1", 1079.56, 1425.00], ["TopMetal1", 1155.16, 1425.00],
    ["TopMetal1", 1230.76, 1425.00], ["TopMetal1", 1306.36, 1425.00], ["TopMetal1", 1381.96, 1425.00], ["TopMetal1", 1457.56, 1425.00],
    ["TopMetal1", 1533.16, 1425.00], ["TopMetal1", 1608.76, 1425.00], ["TopMetal1", 1684.36, 1425.00], ["TopMetal1", 1759.96, 1425.00],
    ["TopMetal1", 1835.56, 1425.00], ["TopMetal1", 1911.16, 1425.00], ["TopMetal1", 1986.76, 1425.00], ["TopMetal1", 2062.36, 1425.00],
    ["TopMetal1", 2137.96, 1425.00], ["TopMetal1", 2213.56, 1425.00], ["TopMetal1", 2289.16, 1425.00], ["TopMetal1", 2364.76, 1425.00],
    ["TopMetal1", 2440.36, 1425.00], ["TopMetal1", 2515.96, 1425.00], ["TopMetal1", 2591.56, 1425.00], ["TopMetal1", 2667.16, 1425.00],
    # rail at y = 1575.00
    ["TopMetal1",   21.16, 1575.00], ["TopMetal1",   96.76, 1575.00], ["TopMetal1",  172.36, 1575.00], ["TopMetal1",  247.96, 1575.00],
    ["TopMetal1",  323.56, 1575.00], ["TopMetal1",  399.16, 1575.00], ["TopMetal1",  474.76, 1575.00], ["TopMetal1",  550.36, 1575.00],
    ["TopMetal1",  625.96, 1575.00], ["TopMetal1",  701.56, 1575.00], ["TopMetal1",  777.16, 1575.00], ["TopMetal1",  852.76, 1575.00],
    ["TopMetal1",  928.36, 1575.00], ["TopMetal1", 1003.96, 1575.00], ["TopMetal1", 1079.56, 1575.00], ["TopMetal1", 1155.16, 1575.00],
    ["TopMetal1", 1230.76, 1575.00], ["TopMetal1", 1306.36, 1575.00], ["TopMetal1", 1381.96, 1575.00], ["TopMetal1", 1457.56, 1575.00],
    ["TopMetal1", 1533.16, 1575.00], ["TopMetal1", 1608.76, 1575.00], ["TopMetal1", 1684.36, 1575.00], ["TopMetal1", 1759.96, 1575.00],
    ["TopMetal1", 1835.56, 1575.00], ["TopMetal1", 1911.16, 1575.00], ["TopMetal1", 1986.76, 1575.00], ["TopMetal1", 2062.36, 1575.00],
    ["TopMetal1", 2137.96, 1575.00], ["TopMetal1", 2213.56, 1575.00], ["TopMetal1", 2289.16, 1575.00], ["TopMetal1", 2364.76, 1575.00],
    ["TopMetal1", 2440.36, 1575.00], ["TopMetal1", 2515.96, 1575.00], ["TopMetal1", 2591.56, 1575.00], ["TopMetal1", 2667.16, 1575.00],
    # rail at y = 1725.00
    ["TopMetal1",   21.16, 1725.00], ["TopMetal1",   96.76, 1725.00], ["TopMetal1",  172.36, 1725.00], ["TopMetal1",  247.96, 1725.00],
    ["TopMetal1",  323.56, 1725.00], ["TopMetal1",  399.16, 1725.00], ["TopMetal1",  474.76, 1725.00], ["TopMetal1",  550.36, 1725.00],
    ["TopMetal1",  625.96, 1725.00], ["TopMetal1",  701.56, 1725.00], ["TopMetal1",  777.16, 1725.00], ["TopMetal1",  852.76, 1725.00],
    ["TopMetal1",  928.36, 1725.00], ["TopMetal1", 1003.96, 1725.00], ["TopMetal1", 1079.56, 1725.00], ["TopMetal1", 1155.16, 1725.00],
    ["TopMetal1", 1230.76, 1725.00], ["TopMetal1", 1306.36, 1725.00], ["TopMetal1", 1381.96, 1725.00], ["TopMetal1", 1457.56, 1725.00],
    ["TopMetal1", 1533.16, 1725.00], ["TopMetal1", 1608.76, 1725.00], ["TopMetal1", 1684.36, 1725.00], ["TopMetal1", 1759.96, 1725.00],
    ["TopMetal1", 1835.56, 1725.00], ["TopMetal1", 1911.16, 1725.00], ["TopMetal1", 1986.76, 1725.00], ["TopMetal1", 2062.36, 1725.00],
    ["TopMetal1", 2137.96, 1725.00], ["TopMetal1", 2213.56, 1725.00], ["TopMetal1", 2289.16, 1725.00], ["TopMetal1", 2364.76, 1725.00],
    ["TopMetal1", 2440.36, 1725.00], ["TopMetal1", 2515.96, 1725.00], ["TopMetal1", 2591.56, 1725.00], ["TopMetal1", 2667.16, 1725.00],
    # rail at y = 1875.00
    ["TopMetal1",   21.16, 1875.00], ["TopMetal1",   96.76, 1875.00], ["TopMetal1",  172.36, 1875.00], ["TopMetal1",  247.96, 1875.00],
    ["TopMetal1",  323.56, 1875.00], ["TopMetal1",  399.16, 1875.00], ["TopMetal1",  474.76, 1875.00], ["TopMetal1",  550.36, 1875.00],
    ["TopMetal1",  625.96, 1875.00], ["TopMetal1",  701.56, 1875.00], ["TopMetal1",  777.16, 1875.00], ["TopMetal1",  852.76, 1875.00],
    ["TopMetal1",  928.36, 1875.00], ["TopMetal1", 1003.96, 1875.00], ["TopMetal1", 1079.56, 1875.00], ["TopMetal1", 1155.16, 1875.00],
    ["TopMetal1", 1230.76, 1875.00], ["TopMetal1", 1306.36, 1875.00], ["TopMetal1", 1381.96, 1875.00], ["TopMetal1", 1457.56, 1875.00],
    ["TopMetal1", 1533.16, 1875.00], ["TopMetal1", 1608.76, 1875.00], ["TopMetal1", 1684.36, 1875.00], ["TopMetal1", 1759.96, 1875.00],
    ["TopMetal1", 1835.56, 1875.00], ["TopMetal1", 1911.16, 1875.00], ["TopMetal1", 1986.76, 1875.00], ["TopMetal1", 2062.36, 1875.00],
    ["TopMetal1", 2137.96, 1875.00], ["TopMetal1", 2213.56, 1875.00], ["TopMetal1", 2289.16, 1875.00], ["TopMetal1", 2364.76, 1875.00],
    ["TopMetal1", 2440.36, 1875.00], ["TopMetal1", 2515.96, 1875.00], ["TopMetal1", 2591.56, 1875.00], ["TopMetal1", 2667.16, 1875.00],
]
sources.VSS = [
    # rail at y = 150.00
    ["TopMetal1",   11.16,  150.00], ["TopMetal1",   86.76,  150.00], ["TopMetal1",  162.36,  150.00], ["TopMetal1",  237.96,  150.00],
    ["TopMetal1",  313.56,  150.00], ["TopMetal1",  389.16,  150.00], ["TopMetal1",  464.76,  150.00], ["TopMetal1",  540.36,  150.00],
    ["TopMetal1",  615.96,  150.00], ["TopMetal1",  691.56,  150.00], ["TopMetal1",  767.16,  150.00], ["TopMetal1",  842.76,  150.00],
    ["TopMetal1",  918.36,  150.00], ["TopMetal1",  993.96,  150.00], ["TopMetal1", 1069.56,  150.00], ["TopMetal1", 1145.16,  150.00],
    ["TopMetal1", 1220.76,  150.00], ["TopMetal1", 1296.36,  150.00], ["TopMetal1", 1371.96,  150.00], ["TopMetal1", 1447.56,  150.00],
    ["TopMetal1", 1523.16,  150.00], ["TopMetal1", 1598.76,  150.00], ["TopMetal1", 1674.36,  150.00], ["TopMetal1", 1749.96,  150.00],
    ["TopMetal1", 1825.56,  150.00], ["TopMetal1", 1901.16,  150.00], ["TopMetal1", 1976.76,  150.00], ["TopMetal1", 2052.36,  150.00],
    ["TopMetal1", 2127.96,  150.00], ["TopMetal1", 2203.56,  150.00], ["TopMetal1", 2279.16,  150.00], ["TopMetal1", 2354.76,  150.00],
    ["TopMetal1", 2430.36,  150.00], ["TopMetal1", 2505.96,  150.00], ["TopMetal1", 2581.56,  150.00], ["TopMetal1", 2657.16,  150.00],
    # rail at y = 300.00
    ["TopMetal1",   11.16,  300.00], ["TopMetal1",   86.76,  300.00], ["TopMetal1",  162.36,  300.00], ["TopMetal1",  237.96,  300.00],
    ["TopMetal1",  313.56,  300.00], ["TopMetal1",  389.16,  300.00], ["TopMetal1",  464.76,  300.00], ["TopMetal1",  540.36,  300.00],
    ["TopMetal1",  615.96,  300.00], ["TopMetal1",  691.56,  300.00], ["TopMetal1",  767.16,  300.00], ["TopMetal1",  842.76,  300.00],
    ["TopMetal1",  918.36,  300.00], ["TopMetal1",  993.96,  300.00], ["TopMetal1", 1069.56,  300.00], ["TopMetal1", 1145.16,  300.00],
    ["TopMetal1", 1220.76,  300.00], ["TopMetal1", 1296.36,  300.00], ["TopMetal1", 1371.96,  300.00], ["TopMetal1", 1447.56,  300.00],
    ["TopMetal1", 1523.16,  300.00], ["TopMetal1", 1598.76,  300.00], ["TopMetal1", 1674.36,  300.00], ["TopMetal1", 1749.96,  300.00],
    ["TopMetal1", 1825.56,  300.00], ["TopMetal1", 1901.16,  300.00], ["TopMetal1", 1976.76,  300.00], ["TopMetal1", 2052.36,  300.00],
    ["TopMetal1", 2127.96,  300.00], ["TopMetal1", 2203.56,  300.00], ["TopMetal1", 2279.16,  300.00], ["TopMetal1", 2354.76,  300.00],
    ["TopMetal1", 2430.36,  300.00], ["TopMetal1", 2505.96,  300.00], ["TopMetal1", 2581.56,  300.00], ["TopMetal1", 2657.16,  300.00],
    # rail at y = 450.00
    ["TopMetal1",   11.16,  450.00], ["TopMetal1",   86.76,  450.00], ["TopMetal1",  162.36,  450.00], ["TopMetal1",  237.96,  450.00],
    ["TopMetal1",  313.56,  450.00], ["TopMetal1",  389.16,  450.00], ["TopMetal1",  464.76,  450.00], ["TopMetal1",  540.36,  450.00],
    ["TopMetal1",  615.96,  450.00], ["TopMetal1",  691.56,  450.00], ["TopMetal1",  767.16,  450.00], ["TopMetal1",  842.76,  450.00],
    ["TopMetal1",  918.36,  450.00], ["TopMetal1",  993.96,  450.00], ["TopMetal1", 1069.56,  450.00], ["TopMetal1", 1145.16,  450.00],
    ["TopMetal1", 1220.76,  450.00], ["TopMetal1", 1296.36,  450.00], ["TopMetal1", 1371.96,  450.00], ["TopMetal1", 1447.56,  450.00],
    ["TopMetal1", 1523.16,  450.00], ["TopMetal1", 1598.76,  450.00], ["TopMetal1", 1674.36,  450.00], ["TopMetal1", 1749.96,  450.00],
    ["TopMetal1", 1825.56,  450.00], ["TopMetal1", 1901.16,  450.00], ["TopMetal1", 1976.76,  450.00], ["TopMetal1", 2052.36,  450.00],
    ["TopMetal1", 2127.96,  450.00], ["TopMetal1", 2203.56,  450.00], ["TopMetal1", 2279.16,  450.00], ["TopMetal1", 2354.76,  450.00],
    ["TopMetal1", 2430.36,  450.00], ["TopMetal1", 2505.96,  450.00], ["TopMetal1", 2581.56,  450.00], ["TopMetal1", 2657.16,  450.00],
    # rail at y = 600.00
    ["TopMetal1",   11.16,  600.00], ["TopMetal1",   86.76,  600.00], ["TopMetal1",  162.36,  600.00], ["TopMetal1",  237.96,  600.00],
    ["TopMetal1",  313.56,  600.00], ["TopMetal1",  389.16,  600.00], ["TopMetal1",  464.76,  600.00], ["TopMetal1",  540.36,  600.00],
    ["TopMetal1",  615.96,  600.00], ["TopMetal1",  691.56,  600.00], ["TopMetal1",  767.16,  600.00], ["TopMetal1",  842.76,  600.00],
    ["TopMetal1",  918.36,  600.00], ["TopMetal1",  993.96,  600.00], ["TopMetal1", 1069.56,  600.00], ["TopMetal1", 1145.16,  600.00],
    ["TopMetal1", 1220.76,  600.00], ["TopMetal1", 1296.36,  600.00], ["TopMetal1", 1371.96,  600.00], ["TopMetal1", 1447.56,  600.00],
    ["TopMetal1", 1523.16,  600.00], ["TopMetal1", 1598.76,  600.00], ["TopMetal1", 1674.36,  600.00], ["TopMetal1", 1749.96,  600.00],
    ["TopMetal1", 1825.56,  600.00], ["TopMetal1", 1901.16,  600.00], ["TopMetal1", 1976.76,  600.00], ["TopMetal1", 2052.36,  600.00],
    ["TopMetal1", 2127.96,  600.00], ["TopMetal1", 2203.56,  600.00], ["TopMetal1", 2279.16,  600.00], ["TopMetal1", 2354.76,  600.00],
    ["TopMetal1", 2430.36,  600.00], ["TopMetal1", 2505.96,  600.00], ["TopMetal1", 2581.56,  600.00], ["TopMetal1", 2657.16,  600.00],
    # rail at y = 750.00
    ["TopMetal1",   11.16,  750.00], ["TopMetal1",   86.76,  750.00], ["TopMetal1",  162.36,  750.00], ["TopMetal1",  237.96,  750.00],
    ["TopMetal1",  313.56,  750.00], ["TopMetal1",  389.16,  750.00], ["TopMetal1",  464.76,  750.00], ["TopMetal1",  540.36,  750.00],
    ["TopMetal1",  615.96,  750.00], ["TopMetal1",  691.56,  750.00], ["TopMetal1",  767.16,  750.00], ["TopMetal1",  842.76,  750.00],
    ["TopMetal1",  918.36,  750.00], ["TopMetal1",  993.96,  750.00], ["TopMetal1", 1069.56,  750.00], ["TopMetal1", 1145.16,  750.00],
    ["TopMetal1", 1220.76,  750.00], ["TopMetal1", 1296.36,  750.00], ["TopMetal1", 1371.96,  750.00], ["TopMetal1", 1447.56,  750.00],
    ["TopMetal1", 1523.16,  750.00], ["TopMetal1", 1598.76,  750.00], ["TopMetal1", 1674.36,  750.00], ["TopMetal1", 1749.96,  750.00],
    ["TopMetal1", 1825.56,  750.00], ["TopMetal1", 1901.16,  750.00], ["TopMetal1", 1976.76,  750.00], ["TopMetal1", 2052.36,  750.00],
    ["TopMetal1", 2127.96,  750.00], ["TopMetal1", 2203.56,  750.00], ["TopMetal1", 2279.16,  750.00], ["TopMetal1", 2354.76,  750.00],
    ["TopMetal1", 2430.36,  750.00], ["TopMetal1", 2505.96,  750.00], ["TopMetal1", 2581.56,  750.00], ["TopMetal1", 2657.16,  750.00],
    # rail at y = 900.00
    ["TopMetal1",   11.16,  900.00], ["TopMetal1",   86.76,  900.00], ["TopMetal1",  162.36,  900.00], ["TopMetal1",  237.96,  900.00],
    ["TopMetal1",  313.56,  900.00], ["TopMetal1",  389.16,  900.00], ["TopMetal1",  464.76,  900.00], ["TopMetal1",  540.36,  900.00],
    ["TopMetal1",  615.96,  900.00], ["TopMetal1",  691.56,  900.00], ["TopMetal1",  767.16,  900.00], ["TopMetal1",  842.76,  900.00],
    ["TopMetal1",  918.36,  900.00], ["TopMetal1",  993.96,  900.00], ["TopMetal1", 1069.56,  900.00], ["TopMetal1", 1145.16,  900.00],
    ["TopMetal1", 1220.76,  900.00], ["TopMetal1", 1296.36,  900.00], ["TopMetal1", 1371.96,  900.00], ["TopMetal1", 1447.56,  900.00],
    ["TopMetal1", 1523.16,  900.00], ["TopMetal1", 1598.76,  900.00], ["TopMetal1", 1674.36,  900.00], ["TopMetal1", 1749.96,  900.00],
    ["TopMetal1", 1825.56,  900.00], ["TopMetal1", 1901.16,  900.00], ["TopMetal1", 1976.76,  900.00], ["TopMetal1", 2052.36,  900.00],
    ["TopMetal1", 2127.96,  900.00], ["TopMetal1", 2203.56,  900.00], ["TopMetal1", 2279.16,  900.00], ["TopMetal1", 2354.76,  900.00],
    ["TopMetal1", 2430.36,  900.00], ["TopMetal1", 2505.96,  900.00], ["TopMetal1", 2581.56,  900.00], ["TopMetal1", 2657.16,  900.00],
    # rail at y = 1050.00
    ["TopMetal1",   11.16, 1050.00], ["TopMetal1",   86.76, 1050.00], ["TopMetal1",  162.36, 1050.00], ["TopMetal1",  237.96, 1050.00],
    ["TopMetal1",  313.56, 1050.00], ["TopMetal1",  389.16, 1050.00], ["TopMetal1",  464.76, 1050.00], ["TopMetal1",  540.36, 1050.00],
    ["TopMetal1",  615.96, 1050.00], ["TopMetal1",  691.56, 1050.00], ["TopMetal1",  767.16, 1050.00], ["TopMetal1",  842.76, 1050.00],
    ["TopMetal1",  918.36, 1050.00], ["TopMetal1",  993.96, 1050.00], ["TopMetal1", 1069.56, 1050.00], ["TopMetal1", 1145.16, 1050.00],
    ["TopMetal1", 1220.76, 1050.00], ["TopMetal1", 1296.36, 1050.00], ["TopMetal1", 1371.96, 1050.00], ["TopMetal1", 1447.56, 1050.00],
    ["TopMetal1", 1523.16, 1050.00], ["TopMetal1", 1598.76, 1050.00], ["TopMetal1", 1674.36, 1050.00], ["TopMetal1", 1749.96, 1050.00],
    ["TopMetal1", 1825.56, 1050.00], ["TopMetal1", 1901.16, 1050.00], ["TopMetal1", 1976.76, 1050.00], ["TopMetal1", 2052.36, 1050.00],
    ["TopMetal1", 2127.96, 1050.00], ["TopMetal1", 2203.56, 1050.00], ["TopMetal1", 2279.16, 1050.00], ["TopMetal1", 2354.76, 1050.00],
    ["TopMetal1", 2430.36, 1050.00], ["TopMetal1", 2505.96, 1050.00], ["TopMetal1", 2581.56, 1050.00], ["TopMetal1", 2657.16, 1050.00],
    # rail at y = 1200.00
    ["TopMetal1",   11.16, 1200.00], ["TopMetal1",   86.76, 1200.00], ["TopMetal1",  162.36, 1200.00], ["TopMetal1",  237.96, 1200.00],
    ["TopMetal1",  313.56, 1200.00], ["TopMetal1",  389.16, 1200.00], ["TopMetal1",  464.76, 1200.00], ["TopMetal1",  540.36, 1200.00],
    ["TopMetal1",  615.96, 1200.00], ["TopMetal1",  691.56, 1200.00], ["TopMetal1",  767.16, 1200.00], ["TopMetal1",  842.76, 1200.00],
    ["TopMetal1",  918.36, 1200.00], ["TopMetal1",  993.96, 1200.00], ["TopMetal1", 1069.56, 1200.00], ["TopMetal1", 1145.16, 1200.00],
    ["TopMetal1", 1220.76, 1200.00], ["TopMetal1", 1296.36, 1200.00], ["TopMetal1", 1371.96, 1200.00], ["TopMetal1", 1447.56, 1200.00],
    ["TopMetal1", 1523.16, 1200.00], ["TopMetal1", 1598.76, 1200.00], ["TopMetal1", 1674.36, 1200.00], ["TopMetal1", 1749.96, 1200.00],
    ["TopMetal1", 1825.56, 1200.00], ["TopMetal1", 1901.16, 1200.00], ["TopMetal1", 1976.76, 1200.00], ["TopMetal1", 2052.36, 1200.00],
    ["TopMetal1", 2127.96, 1200.00], ["TopMetal1", 2203.56, 1200.00], ["TopMetal1", 2279.16, 1200.00], ["TopMetal1", 2354.76, 1200.00],
    ["TopMetal1", 2430.36, 1200.00], ["TopMetal1", 2505.96, 1200.00], ["TopMetal1", 2581.56, 1200.00], ["TopMetal1", 2657.16, 1200.00],
    # rail at y = 1350.00
    ["TopMetal1",   11.16, 1350.00], ["TopMetal1",   86.76, 1350.00], ["TopMetal1",  162.36, 1350.00], ["TopMetal1",  237.96, 1350.00],
    ["TopMetal1",  313.56, 1350.00], ["TopMetal1",  389.16, 1350.00], ["TopMetal1",  464.76, 1350.00], ["TopMetal1",  540.36, 1350.00],
    ["TopMetal1",  615.96, 1350.00], ["TopMetal1",  691.56, 1350.00], ["TopMetal1",  767.16, 1350.00], ["TopMetal1",  842.76, 1350.00],
    ["TopMetal1",  918.36, 1350.00], ["TopMetal1",  993.96, 1350.00], ["TopMetal1", 1069.56, 1350.00], ["TopMetal1", 1145.16, 1350.00],
    ["TopMetal1", 1220.76, 1350.00], ["TopMetal1", 1296.36, 1350.00], ["TopMetal1", 1371.96, 1350.00], ["TopMetal1", 1447.56, 1350.00],
    ["TopMetal1", 1523.16, 1350.00], ["TopMetal1", 1598.76, 1350.00], ["TopMetal1", 1674.36, 1350.00], ["TopMetal1", 1749.96, 1350.00],
    ["TopMetal1", 1825.56, 1350.00], ["TopMetal1", 1901.16, 1350.00], ["TopMetal1", 1976.76, 1350.00], ["TopMetal1", 2052.36, 1350.00],
    ["TopMetal1", 2127.96, 1350.00], ["TopMetal1", 2203.56, 1350.00], ["TopMetal1", 2279.16, 1350.00], ["TopMetal1", 2354.76, 1350.00],
    ["TopMetal1", 2430.36, 1350.00], ["TopMetal1", 2505.96, 1350.00], ["TopMetal1", 2581.56, 1350.00], ["TopMetal1", 2657.16, 1350.00],
    # rail at y = 1500.00
    ["TopMetal1",   11.16, 1500.00], ["TopMetal1",   86.76, 1500.00], ["TopMetal1",  162.36, 1500.00], ["TopMetal1",  237.96, 1500.00],
    ["TopMetal1",  313.56, 1500.00], ["TopMetal1",  389.16, 1500.00], ["TopMetal1",  464.76, 1500.00], ["TopMetal1",  540.36, 1500.00],
    ["TopMetal1",  615.96, 1500.00], ["TopMetal1",  691.56, 1500.00], ["TopMetal1",  767.16, 1500.00], ["TopMetal1",  842.76, 1500.00],
    ["TopMetal1",  918.36, 1500.00], ["TopMetal1",  993.96, 1500.00], ["TopMetal1", 1069.56, 1500.00], ["TopMetal1", 1145.16, 1500.00],
    ["TopMetal1", 1220.76, 1500.00], ["TopMetal1", 1296.36, 1500.00], ["TopMetal1", 1371.96, 1500.00], ["TopMetal1", 1447.56, 1500.00],
    ["TopMetal1", 1523.16, 1500.00], ["TopMetal1", 1598.76, 1500.00], ["TopMetal1", 1674.36, 1500.00], ["TopMetal1", 1749.96, 1500.00],
    ["TopMetal1", 1825.56, 1500.00], ["TopMetal1", 1901.16, 1500.00], ["TopMetal1", 1976.76, 1500.00], ["TopMetal1", 2052.36, 1500.00],
    ["TopMetal1", 2127.96, 1500.00], ["TopMetal1", 2203.56, 1500.00], ["TopMetal1", 2279.16, 1500.00], ["TopMetal1", 2354.76, 1500.00],
    ["TopMetal1", 2430.36, 1500.00], ["TopMetal1", 2505.96, 1500.00], ["TopMetal1", 2581.56, 1500.00], ["TopMetal1", 2657.16, 1500.00],
    # rail at y = 1650.00
    ["TopMetal1",   11.16, 1650.00], ["TopMetal1",   86.76, 1650.00], ["TopMetal1",  162.36, 1650.00], ["TopMetal1",  237.96, 1650.00],
    ["TopMetal1",  313.56, 1650.00], ["TopMetal1",  389.16, 1650.00], ["TopMetal1",  464.76, 1650.00], ["TopMetal1",  540.36, 1650.00],
    ["TopMetal1",  615.96, 1650.00], ["TopMetal1",  691.56, 1650.00], ["TopMetal1",  767.16, 1650.00], ["TopMetal1",  842.76, 1650.00],
    ["TopMetal1",  918.36, 1650.00], ["TopMetal1",  993.96, 1650.00], ["TopMetal1", 1069.56, 1650.00], ["TopMetal1", 1145.16, 1650.00],
    ["TopMetal1", 1220.76, 1650.00], ["TopMetal1", 1296.36, 1650.00], ["TopMetal1", 1371.96, 1650.00], ["TopMetal1", 1447.56, 1650.00],
    ["TopMetal1", 1523.16, 1650.00], ["TopMetal1", 1598.76, 1650.00], ["TopMetal1", 1674.36, 1650.00], ["TopMetal1", 1749.96, 1650.00],
    ["TopMetal1", 1825.56, 1650.00], ["TopMetal1", 1901.16, 1650.00], ["TopMetal1", 1976.76, 1650.00], ["TopMetal1", 2052.36, 1650.00],
    ["TopMetal1", 2127.96, 1650.00], ["TopMetal1", 2203.56, 1650.00], ["TopMetal1", 2279.16, 1650.00], ["TopMetal1", 2354.76, 1650.00],
    ["TopMetal1", 2430.36, 1650.00], ["TopMetal1", 2505.96, 1650.00], ["TopMetal1", 2581.56, 1650.00], ["TopMetal1", 2657.16, 1650.00],
    # rail at y = 1800.00
    ["TopMetal1",   11.16, 1800.00], ["TopMetal1",   86.76, 1800.00], ["TopMetal1",  162.36, 1800.00], ["TopMetal1",  237.96, 1800.00],
    ["TopMetal1",  313.56, 1800.00], ["TopMetal1",  389.16, 1800.00], ["TopMetal1",  464.76, 1800.00], ["TopMetal1",  540.36, 1800.00],
    ["TopMetal1",  615.96, 1800.00], ["TopMetal1",  691.56, 1800.00], ["TopMetal1",  767.16, 1800.00], ["TopMetal1",  842.76, 1800.00],
    ["TopMetal1",  918.36, 1800.00], ["TopMetal1",  993.96, 1800.00], ["TopMetal1", 1069.56, 1800.00], ["TopMetal1", 1145.16, 1800.00],
    ["TopMetal1", 1220.76, 1800.00], ["TopMetal1", 1296.36, 1800.00], ["TopMetal1", 1371.96, 1800.00], ["TopMetal1", 1447.56, 1800.00],
    ["TopMetal1", 1523.16, 1800.00], ["TopMetal1", 1598.76, 1800.00], ["TopMetal1", 1674.36, 1800.00], ["TopMetal1", 1749.96, 1800.00],
    ["TopMetal1", 1825.56, 1800.00], ["TopMetal1", 1901.16, 1800.00], ["TopMetal1", 1976.76, 1800.00], ["TopMetal1", 2052.36, 1800.00],
    ["TopMetal1", 2127.96, 1800.00], ["TopMetal1", 2203.56, 1800.00], ["TopMetal1", 2279.16, 1800.00], ["TopMetal1", 2354.76, 1800.00],
    ["TopMetal1", 2430.36, 1800.00], ["TopMetal1", 2505.96, 1800.00], ["TopMetal1", 2581.56, 1800.00], ["TopMetal1", 2657.16, 1800.00],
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
