# ----------------------------------------------------------------------------
# mctf.toml
# Sign-off configuration of the 115 MHz block
# ----------------------------------------------------------------------------

include = "signoff/mctf_block.toml"

# The mutants check's equivalence proofs on the whole block need more
# than the default time (survivor 4 needs 23.6 s of CPU)
patience = 4

# signoff-faster times this layout at 8.33 ns with -D func_sdc=build/faster/mctf_func.sdc
[vars]
func_sdc = "constraints/mctf_func.sdc"

# Release 2.2: one routed and filled layout for the three grades
[files]
synth = "build/synth/mctf.v"
def   = "build/finish/mctf.def"
gds   = "build/finish/mctf_fill.gds"

# The GDS holds the block's own Activ and metal fill (runs/fill.rst). The
# kit's density rules run on it in make density, since the global TopMetal2
# rule over the block cannot leave out the chip's layer and the kit allows
# no waiver; every other rule of the deck runs here.

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "macro_turned"
build   = "sed -i '/- u_bgest.u_cur0.u_mem /s/ FS ;/ N ;/' build/place/mctf.def"
command = "make check-floorplan"
says    = "FAIL  macro rows"
needs   = ["build/synth/mctf.v", "build/floorplan/mctf.odb", "build/pdn/mctf.odb",
           "build/place/mctf.odb", "build/place/mctf.def"]

# The floorplan places every pin from the table of release 2.1's pins and
# stops where the table and the block disagree
[[fault]]
name    = "pin_left_out_of_table"
build   = "sed -i '/^clk_reg,/d' constraints/mctf_pins.csv"
command = "make floorplan || { grep -h 'pin table' build/floorplan/floorplan.log; false; }"
says    = "pin clk_reg is not in the pin table"
needs   = ["build/synth/mctf.v", "build/constraints/mctf_func_7.50.sdc"]

[[fault]]
name    = "constraint_names_nothing"
build   = "sed -i 's/{irq_frame_done}/{irq_frame_done irq_frame_error}/' constraints/mctf_func.sdc"
command = "make place"
says    = "build/floorplan/mctf.odb] Error"

# The synthesis stage netlists and their list guide the proof. A copy without
# them ran for ten minutes where the build's own proof takes 20 s (run S13).
[[fault]]
name    = "placed_gate_changed"
build   = "sed -i '0,/sg13g2_nor2_1 /s//sg13g2_nand2_1 /' build/place/mctf.v"
command = "make equiv"
says    = "equiv] Error"
needs   = ["build/synth/mctf.v", "build/floorplan/mctf.odb", "build/pdn/mctf.odb",
           "build/place/mctf.odb", "build/place/mctf.v",
           "build/synth/stages/*"]

[[fault]]
name    = "scan_chain_cut"
build   = "sed -i '0,/[.]SCD([^)]*)/s//.SCD()/' build/finish/mctf.v"
command = "make check-scan"
says    = "scan: FAIL"
needs   = ["build/synth/mctf.v", "build/floorplan/mctf.odb", "build/pdn/mctf.odb", "build/place/mctf.odb",
           "build/scan/mctf.odb", "build/cts/mctf.odb", "build/grt/mctf.odb", "build/drt/mctf.odb",
           "build/drt/mctf.def", "build/repair/mctf.odb", "build/repair/mctf.def", "build/finish/mctf.odb", "build/finish/mctf.v"]

[[fault]]
name    = "sram_clock_on_root"
build   = "sed -i -e 's/ ( u_ridge.u_lb0.u_mem A_CLK )//' -e 's/^    - clk_core ( PIN clk_core )/& ( u_ridge.u_lb0.u_mem A_CLK )/' build/finish/mctf.def"
command = "make check-clock"
says    = "FAIL  clock tree"
needs   = ["build/synth/mctf.v", "build/floorplan/mctf.odb", "build/pdn/mctf.odb", "build/place/mctf.odb",
           "build/scan/mctf.odb", "build/cts/mctf.odb", "build/grt/mctf.odb", "build/drt/mctf.odb",
           "build/drt/mctf.def", "build/repair/mctf.odb", "build/repair/mctf.def", "build/finish/mctf.odb", "build/finish/mctf.def"]
