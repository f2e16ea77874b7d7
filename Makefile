# ============================================================================
# Makefile
# Build of the mctf block from RTL through placement
# ============================================================================

TOP       := mctf
BUILD     := build
THREADS   ?= 8

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Each stage keeps a key, the hash of what it reads. The key is rewritten only
# when that hash changes, so a stage is redone on a change of content and never
# on a change of dates alone.
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan pdn place scan cts grt drt repair finish gds picture ci-flow early power-estimate equiv equiv-commit check-floorplan check-floorplan-final check-clock check-scan spares ir-estimate signoff-faster eco  own-checks-115 own-checks-120 own-checks-133 signoff-115 signoff-120 signoff-133 signoff drc-full views views-faster views-133 handoff lef-pins ir-pitch fill density fill-timing unit-picture unit-report power-table timing-classes macro-timing clean \
        model-test bench mutants narrow-gap xprop mutant-proofs ci all tools-present

# $(call stage_key,FILES,WORDS)
define stage_key
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@{ for file in $(1); do sha256sum < $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LAYER_RC      := $(PLATFORM_DIR)/setRC.tcl

# The platform's copy of a macro view where it has one, as sign-off reads it
MACROS        := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_512x64_c2_bm_bist
macro_view     = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
MACRO_LEFS    := $(foreach macro,$(MACROS),$(call macro_view,$(macro),lef,.lef))
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(call macro_view,$(macro),lib,_slow_1p08V_125C.lib))
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(call macro_view,$(macro),lib,_fast_1p32V_m55C.lib))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c \
               'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SDC_FUNC     := constraints/mctf_func.sdc

UNIT_MODULES := pix_in ridge bgest devtrk blend axi_master regs

export TOP THREADS RTL_FILES SDC_FUNC UNIT_MODULES
export TECH_LEF CELL_LEF CELL_LIB_SLOW LAYER_RC MACRO_LEFS MACRO_LIBS_SLOW CELL_LIB_FAST MACRO_LIBS_FAST

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
export SYNTH_DIR

$(SYNTH_DIR)/key: FORCE
	$(call stage_key,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,\
	  $(RTL_FILES) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(UNIT_MODULES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/key
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(call run_synth,$(SYNTH_DIR)/synth.log)

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

FLOORPLAN_DIR := $(BUILD)/floorplan
export FLOORPLAN_DIR

# Outline and macro plan of the compact derivative, 5,138,566 um2 at 1.4:1
# and 66.3% utilization at the floorplan (floorplan trial F20)
export PLACE_SITE        := CoreSite
export DIE_AREA          := 0 0 2681.28 1916.46
export CORE_AREA         := 10.08 11.34 2671.20 1905.12
export MACRO_CHANNEL     := 40
export MACRO_HALO        := 10
export MACRO_PIN_HALO    := 4
export BAND_SHARES       := 0.32 0.36 0.32
export WEST_CHANNEL      := 40
export EAST_CORRIDOR     := 100
export GCELL             := 7.2

# The layout stages time the block at the period of its fastest grade, from a
# copy of the constraints at that period, and time scan_en and scan_mode in
# place of holding them low. One layout serves every grade (specification,
# section 14).
LAYOUT_PERIOD := 7.50
GRADE_SDC_DIR := $(BUILD)/constraints
LAYOUT_SDC_FUNC := $(GRADE_SDC_DIR)/mctf_func_$(LAYOUT_PERIOD).sdc
LAYOUT_ENV := TEST_INPUTS_FREE=1 SDC_FUNC=$(LAYOUT_SDC_FUNC) SDC_BASE=$(SDC_FUNC)

# Constraints of a grade: the functional constraints with both 8.70 ns values
# (the period and the crossing bound) at the grade's period
$(GRADE_SDC_DIR)/mctf_func_%.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	sed 's/8\.70/$*/g' $< > $@
	test $$(grep -c -F '$*' $@) -eq 4

# Every signal pin where the LEF of release 2.1 puts it (scripts/pin_places.py)
export PIN_TABLE := constraints/mctf_pins.csv

# Routing and pin layers
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PIN_LAYER_HOR     := Metal3
export PIN_LAYER_VER     := Metal2

$(FLOORPLAN_DIR)/key: FORCE | $(SYNTH_NETLIST) $(LAYOUT_SDC_FUNC)
	$(call stage_key,$(SYNTH_NETLIST) $(SDC_FUNC) $(PIN_TABLE) flow/libraries.tcl flow/floorplan.tcl tools/tools.mk tools/stage.tcl,\
	  $(PLACE_SITE) $(DIE_AREA) $(CORE_AREA) $(MACRO_CHANNEL) $(BAND_SHARES) $(WEST_CHANNEL) $(EAST_CORRIDOR) $(GCELL) \
	  $(MACRO_HALO) $(MACRO_PIN_HALO) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PIN_LAYER_HOR) $(PIN_LAYER_VER) $(LAYOUT_ENV))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/key
	$(LAYOUT_ENV) $(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log,$(FLOORPLAN_DIR)/run.json,$(FLOORPLAN_CHECKS))
	test ! -s $(FLOORPLAN_DIR)/unconstrained.rpt

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

PDN_DIR := $(BUILD)/pdn
export PDN_DIR

$(PDN_DIR)/key: FORCE | $(FLOORPLAN_DIR)/$(TOP).odb
	$(call stage_key,$(FLOORPLAN_DIR)/$(TOP).odb flow/libraries.tcl flow/pdn.tcl tools/tools.mk tools/stage.tcl,)

$(PDN_DIR)/$(TOP).odb: $(PDN_DIR)/key
	$(LAYOUT_ENV) $(call run_pnr,flow/pdn.tcl,$(PDN_DIR)/pdn.log,$(PDN_DIR)/run.json,$(PDN_CHECKS))

pdn: $(PDN_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DIR := $(BUILD)/place
export PLACE_DIR

export PLACE_DENSITY  := 0.62
export SETUP_MARGIN   := 0.3
export PLACE_SEED     := 1
export PLACE_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                         sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

$(PLACE_DIR)/key: FORCE | $(PDN_DIR)/$(TOP).odb
	$(call stage_key,$(PDN_DIR)/$(TOP).odb $(SDC_FUNC) flow/libraries.tcl flow/place.tcl tools/tools.mk tools/stage.tcl,\
	  $(PLACE_DENSITY) $(SETUP_MARGIN) $(PLACE_SEED) $(PLACE_DONT_USE) $(LAYOUT_ENV))

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/key
	$(LAYOUT_ENV) $(call run_pnr,flow/place.tcl,$(PLACE_DIR)/place.log,$(PLACE_DIR)/run.json,$(PLACE_CHECKS))
	test ! -s $(PLACE_DIR)/unconstrained.rpt

place: $(PLACE_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

SCAN_DIR := $(BUILD)/scan
export SCAN_DIR

export SCAN_CORE_CHAINS  := 7
export SCAN_STRIPE       := 20
export SCAN_IN_CELL      := sg13g2_dlygate4sd3_1
export SCAN_OUT_CELL     := sg13g2_dlygate4sd3_1
export SCAN_ENABLE_CELLS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Spare-cell clusters for metal-only changes (runs/spares.rst): one cluster
# of the same mix on a lattice of 300 um across, whose rows run through the
# middle of each band 320 um apart (band A's middle is 309 um above the
# core's edge), wherever it clears the macros
export SPARE_PITCH      := 300
export SPARE_PITCH_Y    := 320
export SPARE_FIRST_Y    := 309
export SPARE_ROW        := 40
export SPARE_HEIGHT     := 30
export SPARE_MIX        := sg13g2_sdfrbpq_1 4 sg13g2_mux2_1 2 sg13g2_a22oi_1 2 sg13g2_a21oi_1 2 \
                           sg13g2_a21o_1 2 sg13g2_o21ai_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 \
                           sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_nand4_1 1 sg13g2_nor4_1 1 \
                           sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 \
                           sg13g2_inv_2 2 sg13g2_buf_4 1
export SPARE_TIE_LOW    := sg13g2_tielo
export SPARE_TIE_HIGH   := sg13g2_tiehi
export SPARE_TIE_FANOUT := 8

$(SCAN_DIR)/key: FORCE | $(PLACE_DIR)/$(TOP).odb
	$(call stage_key,$(PLACE_DIR)/$(TOP).odb $(SDC_FUNC) flow/libraries.tcl flow/spares.tcl flow/scan.tcl tools/tools.mk tools/stage.tcl,\
	  $(SCAN_CORE_CHAINS) $(SCAN_STRIPE) $(SCAN_IN_CELL) $(SCAN_OUT_CELL) $(SCAN_ENABLE_CELLS) $(PLACE_DONT_USE) $(LAYOUT_ENV) \
	  $(SPARE_PITCH) $(SPARE_PITCH_Y) $(SPARE_FIRST_Y) $(SPARE_ROW) $(SPARE_HEIGHT) $(SPARE_MIX) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) $(SPARE_TIE_FANOUT) $(MACRO_HALO))

$(SCAN_DIR)/$(TOP).odb: $(SCAN_DIR)/key
	$(LAYOUT_ENV) $(call run_pnr,flow/scan.tcl,$(SCAN_DIR)/scan.log,$(SCAN_DIR)/run.json,$(SCAN_CHECKS))
	test ! -s $(SCAN_DIR)/unconstrained.rpt

scan: $(SCAN_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_DIR := $(BUILD)/cts
export CTS_DIR

export CTS_BUFFERS        := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER    := sg13g2_buf_16
export CTS_CLUSTER_SIZE   := 8
# The tree builder's skew aim. At 0.3 ns the gated words of the AXI buffers
# ended 0.1 to 0.2 ns after the other flops, and with the SRAM clock pins
# 0.4 ns ahead of the median the skew reached 0.66 ns; 0.2 ns brought the
# flops within 0.30 ns of each other (runs/release22.rst, trials R8f and R8i)
export CTS_MAX_SKEW       := 0.2
export CTS_MAX_SLEW       := 0.30
export CTS_MAX_SINK_SLEW  := 0.25
export CLOCK_TRUNK_LEVELS := 4
# The tree overshoots the lead it is asked for by up to 0.2 ns, and with the
# SRAM reads unbuffered it also fell short: 0.25 gave 0.225 to 0.435 ns at the
# slow corner on trial R9h, and 0.27 gave 0.257 to 0.384 ns of the planned
# 0.4 +- 0.15 ns on R9j. On the netlist of R10, 0.27 gave 0.217 to 0.450 ns
# and 0.721 ns of skew, and 0.29 gives 0.286 to 0.443 ns and 0.666 ns
# (runs/release23.rst, trials R10a and R10e). A lead of 0.4 gave 0.45 to
# 0.51 ns and 0.78 ns of skew (runs/release21.rst, trial K1).
export SRAM_CLOCK_LEAD    := 0.29
# Hold is repaired 0.1 ns beyond the fast corner's need: with 0.05 ns the
# flow's extraction left scan paths that sign-off's own missed by 0.014 ns
# (runs/release22.rst, trial R8c)
export HOLD_MARGIN        := 0.1
export HOLD_MARGIN_SRAM   := 0.1
export HOLD_MARGIN_PORT   := 0.1

$(CTS_DIR)/key: FORCE | $(SCAN_DIR)/$(TOP).odb
	$(call stage_key,$(SCAN_DIR)/$(TOP).odb $(SDC_FUNC) flow/corners.tcl flow/tree_constraints.tcl flow/reports.tcl \
	  flow/cts.tcl tools/tools.mk tools/stage.tcl,\
	  $(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) \
	  $(CTS_MAX_SLEW) $(CTS_MAX_SINK_SLEW) \
	  $(CLOCK_TRUNK_LEVELS) $(SRAM_CLOCK_LEAD) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_MARGIN_SRAM) $(PLACE_DONT_USE) $(LAYOUT_ENV))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/key
	$(LAYOUT_ENV) $(call run_pnr,flow/cts.tcl,$(CTS_DIR)/cts.log,$(CTS_DIR)/run.json,$(CTS_CHECKS))
	test ! -s $(CTS_DIR)/unconstrained.rpt

cts: $(CTS_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

GRT_DIR := $(BUILD)/grt
export GRT_DIR

# Share of each layer's tracks that global routing leaves to detailed routing.
# With the spare pool on the compact die one horizontal track stayed over in
# band B at 35% on Metal3 (runs/floorplan.rst, trial G2). Metal5 holds nothing
# back: it has no pin access, and the trees of release 2.1 left one horizontal
# track over at the search-band pin edge with 10% or 5% held there
# (runs/release21.rst, trials K1 and K4).
export GRT_ADJUSTMENTS := Metal2 0.45 Metal3 0.3 Metal4 0.1 Metal5 0.0
export GRT_ITERATIONS  := 50
export ANTENNA_DIODE   := sg13g2_antennanp
export ANTENNA_MARGIN  := 30

# The router writes its congestion report only where overflow is left, and
# detailed routing starts only without it
no_overflow = test ! -e $(1)/congestion.rpt || { echo "global route left overflow:"; \
              grep -A3 'violation type' $(1)/congestion.rpt | grep 'bbox\|comment'; exit 1; }

$(GRT_DIR)/key: FORCE | $(CTS_DIR)/$(TOP).odb
	$(call stage_key,$(CTS_DIR)/$(TOP).odb $(SDC_FUNC) flow/corners.tcl flow/tree_constraints.tcl flow/reports.tcl \
	  flow/grt.tcl tools/tools.mk tools/stage.tcl,\
	  $(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(GRT_ADJUSTMENTS) $(GRT_ITERATIONS) $(ANTENNA_DIODE) $(ANTENNA_MARGIN) \
	  $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_MARGIN_SRAM) $(HOLD_MARGIN_PORT) $(PLACE_DONT_USE) $(LAYOUT_ENV))

$(GRT_DIR)/$(TOP).odb: $(GRT_DIR)/key
	rm -f $(GRT_DIR)/congestion.rpt
	$(LAYOUT_ENV) $(call run_pnr,flow/grt.tcl,$(GRT_DIR)/grt.log,$(GRT_DIR)/run.json,$(GRT_CHECKS))
	test ! -s $(GRT_DIR)/unconstrained.rpt
	$(call no_overflow,$(GRT_DIR))

grt: $(GRT_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

DRT_DIR := $(BUILD)/drt
export DRT_DIR

export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

$(DRT_DIR)/key: FORCE | $(GRT_DIR)/$(TOP).odb
	$(call stage_key,$(GRT_DIR)/$(TOP).odb $(SDC_FUNC) flow/corners.tcl flow/tree_constraints.tcl \
	  flow/drt.tcl tools/tools.mk tools/stage.tcl,\
	  $(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(FILL_CELLS) $(MAX_ROUTING_LAYER) $(LAYOUT_ENV))

$(DRT_DIR)/$(TOP).odb: $(DRT_DIR)/key
	$(LAYOUT_ENV) $(call run_pnr,flow/drt.tcl,$(DRT_DIR)/drt.log,$(DRT_DIR)/run.json,$(DRT_CHECKS))

drt: $(DRT_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Routing repair
# ----------------------------------------------------------------------------

# Sign-off extracts the routed DEF itself. Where loads of one net abut, the
# router may reach them by Metal1 stubs from vias on the cell edges, and that
# extraction then left the loads unjoined (run S20). The stage finds such
# nets on the routed DEF with the same extractor, moves the east cell of each
# abutting pair six sites, routes its nets again, and checks again. A spare
# tie net with no abutting loads moves its tie cell instead. The same pass
# puts a buffer at the pin of each SRAM output that is routed over
# SRAM_OUTPUT_WIRE, whose load would break the macro's capacitance limit.
REPAIR_DIR := $(BUILD)/repair
export REPAIR_DIR

# An SRAM output routed over this length in um gets a buffer at its pin
export SRAM_OUTPUT_WIRE   := 400
export SRAM_OUTPUT_BUFFER := sg13g2_buf_8

partial_nets = PARTIAL_DEF=$(1) PARTIAL_SPEF=$(2) PARTIAL_OUT=$(3) \
               openroad -exit -no_init -no_splash -threads $(THREADS) scripts/partial_nets.tcl > $(4) 2>&1

$(REPAIR_DIR)/key: FORCE | $(DRT_DIR)/$(TOP).odb
	$(call stage_key,$(DRT_DIR)/$(TOP).odb $(DRT_DIR)/$(TOP).def $(SDC_FUNC) flow/corners.tcl flow/tree_constraints.tcl \
	  flow/repair.tcl scripts/partial_nets.tcl tools/tools.mk tools/stage.tcl,\
	  $(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(RCX_RULES) $(FILL_CELLS) $(MAX_ROUTING_LAYER) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) \
	  $(MACRO_PIN_HALO) $(SRAM_OUTPUT_WIRE) $(SRAM_OUTPUT_BUFFER) $(LAYOUT_ENV))

$(REPAIR_DIR)/$(TOP).odb: $(REPAIR_DIR)/key
	$(call partial_nets,$(DRT_DIR)/$(TOP).def,$(REPAIR_DIR)/routed.spef,$(REPAIR_DIR)/partial.txt,$(REPAIR_DIR)/partial.log)
	PARTIAL_NETS=$(REPAIR_DIR)/partial.txt $(LAYOUT_ENV) \
	  $(call run_pnr,flow/repair.tcl,$(REPAIR_DIR)/repair.log,$(REPAIR_DIR)/run.json,$(DRT_CHECKS))
	$(call partial_nets,$(REPAIR_DIR)/$(TOP).def,$(REPAIR_DIR)/repaired.spef,$(REPAIR_DIR)/partial_after.txt,\
	  $(REPAIR_DIR)/partial_after.log)
	test ! -s $(REPAIR_DIR)/partial_after.txt
	rm -f $(REPAIR_DIR)/routed.spef $(REPAIR_DIR)/repaired.spef

repair: $(REPAIR_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

FINISH_DIR := $(BUILD)/finish
export FINISH_DIR

export RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
export FASTER_PERIOD := 8.33

$(FINISH_DIR)/key: FORCE | $(REPAIR_DIR)/$(TOP).odb
	$(call stage_key,$(REPAIR_DIR)/$(TOP).odb $(SDC_FUNC) flow/corners.tcl flow/tree_constraints.tcl flow/reports.tcl \
	  flow/finish.tcl tools/tools.mk tools/stage.tcl,\
	  $(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(RCX_RULES) $(FASTER_PERIOD) $(LAYOUT_ENV))

$(FINISH_DIR)/$(TOP).odb: $(FINISH_DIR)/key
	$(LAYOUT_ENV) $(call run_pnr,flow/finish.tcl,$(FINISH_DIR)/finish.log,$(FINISH_DIR)/run.json,$(FINISH_CHECKS))
	test ! -s $(FINISH_DIR)/unconstrained.rpt

finish: $(FINISH_DIR)/$(TOP).odb

# ----------------------------------------------------------------------------
# Layout stream and picture
# ----------------------------------------------------------------------------

PYTHON_EXE ?= python3
LAYER_MAP  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS  := $(foreach macro,$(MACROS),$(call macro_view,$(macro),gds,.gds))
GDS        := $(FINISH_DIR)/$(TOP).gds

export PICTURE       := runs/layout.png
export PICTURE_WIDTH := 640

$(FINISH_DIR)/gds.key: FORCE | $(FINISH_DIR)/$(TOP).odb
	$(call stage_key,$(FINISH_DIR)/$(TOP).def scripts/merge_gds.py $(LAYER_MAP) $(CELL_GDS) $(MACRO_GDS),\
	  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(GDS): $(FINISH_DIR)/gds.key
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINISH_DIR)/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --map $(LAYER_MAP) --top $(TOP) --out $@ > $(FINISH_DIR)/gds.log 2>&1

gds: $(GDS)

# Metal and Activ fill in the top cell, for the kit's density rules; sign-off
# and the views read the filled GDS (runs/fill.rst)
FILLED_GDS := $(FINISH_DIR)/$(TOP)_fill.gds

$(FILLED_GDS): $(GDS) $(FINISH_DIR)/$(TOP).odb scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py --gds $(GDS) --clock-def $(FINISH_DIR)/$(TOP).def --out $@ --threads 3 \
	  > $(FINISH_DIR)/fill.log 2>&1

fill: $(FILLED_GDS)

# The kit's density deck on the filled GDS, where only the rule of TopMetal2,
# which the chip fills, may remain. Sign-off reads the filled GDS without
# the density rules, since a global density rule over the block cannot
# leave out the chip's layer.
DENSITY_DIR := $(BUILD)/density
DRC_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DENSITY_GDS ?= $(FILLED_GDS)

density: $(DENSITY_GDS)
	rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	-cd $(DRC_DECKS) && $(PYTHON_EXE) run_drc.py --path=$(abspath $(DENSITY_GDS)) --topcell=$(TOP) \
	  --density_only --density_thr=2 --run_dir=$(abspath $(DENSITY_DIR)) > $(abspath $(DENSITY_DIR))/density.log 2>&1
	python3 scripts/check_density.py $(DENSITY_DIR)/$(basename $(notdir $(DENSITY_GDS)))_$(TOP)_density.lyrdb

# ----------------------------------------------------------------------------
# Timing with the metal fill
# ----------------------------------------------------------------------------

# Slack and clock tree of the routed block with its metal fill, which
# extraction does not see, as estimated in runs/fill.rst (section 5). Each
# parasitic source is timed without fill, with floating fill and with the
# fill grounded. The floating share was measured once, in two windows of
# run F2, and is not measured again here.
FILL_TIMING_DIR   := $(BUILD)/fill_timing
FILL_SHARE        := 0.857
FILL_TIMING_CASES := flow_nofill flow_floating flow_grounded def_nofill def_floating def_grounded
FILL_CLOCK_CASES  := slow_nofill slow_floating slow_grounded

fill_scale = python3 scripts/fill_spef.py --without $(FILL_TIMING_DIR)/def_nofill.spef \
             --with $(FILL_TIMING_DIR)/def_grounded.spef

fill-timing: $(FINISH_DIR)/$(TOP).odb $(FINISH_DIR)/$(TOP)_slow.spef $(FILLED_GDS) $(LAYOUT_SDC_FUNC)
	rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)

# Routed DEF extracted without fill and with the fill joined to VSS
	$(PYTHON_EXE) scripts/fill_boxes.py --gds $(FILLED_GDS) --out $(FILL_TIMING_DIR)/boxes.txt
	FILL_DEF=$(FINISH_DIR)/$(TOP).def FILL_SPEF=$(FILL_TIMING_DIR)/def_nofill.spef \
	  $(call run_pnr,scripts/fill_extract.tcl,$(FILL_TIMING_DIR)/def_nofill.log,$(FILL_TIMING_DIR)/def_nofill.json,)
	FILL_DEF=$(FINISH_DIR)/$(TOP).def FILL_BOXES=$(FILL_TIMING_DIR)/boxes.txt \
	  FILL_SPEF=$(FILL_TIMING_DIR)/def_grounded.spef \
	  $(call run_pnr,scripts/fill_extract.tcl,$(FILL_TIMING_DIR)/def_grounded.log,$(FILL_TIMING_DIR)/def_grounded.json,)

# Nets scaled by the floating share, or by all of the grounded increase. The
# clock cases scale the slow corner's parasitics of the clock check.
	ln -s $(abspath $(FINISH_DIR)/$(TOP).spef) $(FILL_TIMING_DIR)/flow_nofill.spef
	$(fill_scale) --share $(FILL_SHARE) --scale $(FINISH_DIR)/$(TOP).spef --out $(FILL_TIMING_DIR)/flow_floating.spef
	$(fill_scale) --share 1 --scale $(FINISH_DIR)/$(TOP).spef --out $(FILL_TIMING_DIR)/flow_grounded.spef
	$(fill_scale) --share $(FILL_SHARE) --out $(FILL_TIMING_DIR)/def_floating.spef
	ln -s $(abspath $(FINISH_DIR)/$(TOP)_slow.spef) $(FILL_TIMING_DIR)/slow_nofill.spef
	$(fill_scale) --share $(FILL_SHARE) --scale $(FINISH_DIR)/$(TOP)_slow.spef --out $(FILL_TIMING_DIR)/slow_floating.spef
	$(fill_scale) --share 1 --scale $(FINISH_DIR)/$(TOP)_slow.spef --out $(FILL_TIMING_DIR)/slow_grounded.spef

# Both corners on every timing case, and the clock check on every clock case.
# A missed clock limit is noted and fails the rule only after the tables, so
# that every row shows.
	for case in $(FILL_TIMING_CASES); do \
	  SDC_FUNC=$(LAYOUT_SDC_FUNC) FILL_NETLIST=$(FINISH_DIR)/$(TOP).v FILL_TIMING_SPEF=$(FILL_TIMING_DIR)/$$case.spef \
	    FILL_TIMING_REPORT=$(FILL_TIMING_DIR)/$$case.rpt \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/fill_timing.tcl \
	    > $(FILL_TIMING_DIR)/$$case.log 2>&1 || { tail -n 5 $(FILL_TIMING_DIR)/$$case.log; exit 1; }; \
	done
	for case in $(FILL_CLOCK_CASES); do \
	  python3 scripts/check_clock.py --def $(FINISH_DIR)/$(TOP).def --spef $(FILL_TIMING_DIR)/$$case.spef \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --lib $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --sdc $(LAYOUT_SDC_FUNC) \
	    --layer-rc $(LAYER_RC) --threads $(THREADS) > $(FILL_TIMING_DIR)/$$case.clock 2>&1 \
	    || echo "$$case: clock check failed, see $$case.clock" >> $(FILL_TIMING_DIR)/misses; \
	done

# Setup at the slow corner and hold at the fast corner
	@printf '%-14s %10s %10s\n' parasitics "setup slow" "hold fast"
	@for case in $(FILL_TIMING_CASES); do \
	  awk -v name=$$case '$$1 == "slow" && $$2 == "setup" { setup = $$4 } \
	    $$1 == "fast" && $$7 == "hold" { hold = $$9 } \
	    END { if (setup == "" || hold == "") { print name ": report not read" > "/dev/stderr"; exit 1 } \
	          printf "%-14s %+10.3f %+10.3f\n", name, setup, hold }' \
	    $(FILL_TIMING_DIR)/$$case.rpt || exit 1; \
	done

# Insertion and skew of clk_core at the slow corner
	@printf '%-14s %10s %10s\n' parasitics insertion skew
	@for case in $(FILL_CLOCK_CASES); do \
	  awk -v name=$$case '$$1 == "clk_core" { for (i = 1; i < NF; i++) { \
	      if ($$i == "insertion") insertion = $$(i + 1); if ($$i == "skew") skew = $$(i + 1) } } \
	    END { if (insertion == "" || skew == "") { print name ": report not read" > "/dev/stderr"; exit 1 } \
	          printf "%-14s %10.3f %10.3f\n", name, insertion, skew }' \
	    $(FILL_TIMING_DIR)/$$case.clock || exit 1; \
	done
	@test ! -s $(FILL_TIMING_DIR)/misses || { cat $(FILL_TIMING_DIR)/misses; exit 1; }

picture: $(FINISH_DIR)/$(TOP).odb
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl \
	  > $(FINISH_DIR)/picture.log 2>&1
	test -s $(PICTURE)

# ----------------------------------------------------------------------------
# Units against the floorplan
# ----------------------------------------------------------------------------

# The placed units in colour, and where the units and their macro connections
# lie; the routed report prices the connections, with the pin activity of a
# whole sign-off run where one exists
UNIT_PICTURE  := runs/units.png
UNIT_RUN      ?= $(shell git rev-parse --short HEAD)
UNIT_ACTIVITY ?= $(wildcard $(BUILD)/signoff/mctf/activity/activity.tcl)
UNIT_ARGS      = --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --units $(UNIT_MODULES) --halo $(MACRO_HALO)

unit-picture: $(PLACE_DIR)/$(TOP).odb
	$(PYTHON_EXE) scripts/unit_picture.py --def $(PLACE_DIR)/$(TOP).def $(UNIT_ARGS) \
	  --png $(UNIT_PICTURE) --title "Run $(UNIT_RUN), placed" --report $(PLACE_DIR)/units.rpt
	test -s $(UNIT_PICTURE)

unit-report: $(FINISH_DIR)/$(TOP).odb
	$(PYTHON_EXE) scripts/unit_picture.py --def $(FINISH_DIR)/$(TOP).def $(UNIT_ARGS) \
	  --spef $(FINISH_DIR)/$(TOP).spef $(if $(UNIT_ACTIVITY),--activity $(UNIT_ACTIVITY)) \
	  --report $(FINISH_DIR)/units.rpt

# Setup endpoints within a bound of failing, sorted into classes of path, on
# the database and slow-corner parasitics of a sign-off run, and the SRAM
# macros' timing from Liberty (runs/release22.rst, section 1)
CLASS_RUN   ?= $(BUILD)/signoff/mctf_133
CLASS_SDC   ?= $(LAYOUT_SDC_FUNC)
CLASS_BOUND ?= 0.8
CLASS_TABLE := $(BUILD)/timing_classes.tsv

timing-classes: $(CLASS_SDC)
	TC_DB=$(CLASS_RUN)/layout/final.odb TC_SPEF=$(CLASS_RUN)/parasitics/slow_1p08V_125C.spef \
	  TC_SDC=$(CLASS_SDC) TC_BOUND=$(CLASS_BOUND) TC_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" TC_OUT=$(CLASS_TABLE) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/timing_classes.tcl \
	  > $(BUILD)/timing_classes.log 2>&1 || { tail -n 5 $(BUILD)/timing_classes.log; exit 1; }
	python3 scripts/timing_classes.py $(CLASS_TABLE) --bound $(CLASS_BOUND)

macro-timing:
	python3 scripts/macro_timing.py $(MACRO_LIBS_SLOW)

# Energy by group, unit, clock branch and macro, from the power reports and
# activity of the two revisions' sign-off runs of one build
POWER_RUNS   ?= S38=$(BUILD)/signoff/mctf S39=$(BUILD)/signoff/mctf_eco120
POWER_RECORD ?= runs/power.rst
POWER_NAMES  ?= --release 2.0 --layout R6

power-table:
	python3 scripts/power_table.py $(POWER_RUNS) --lib $(CELL_LIB_TYP) --macro-lib $(MACRO_LIBS_TYP) \
	  $(POWER_NAMES) --out $(POWER_RECORD)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACE_DIR)/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --limits signoff/mctf.limits.toml

# The same floorplan check on the routed block: outline, pins, macros and the
# growth of utilization through scan, the clock tree and repair. The checks of
# the routed block take LAYOUT_DIR, so that they judge either revision.
LAYOUT_DIR ?= $(FINISH_DIR)
LAYOUT_SDC ?= $(SDC_FUNC)

check-floorplan-final: $(LAYOUT_DIR)/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/$(TOP).def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --limits signoff/mctf.limits.toml

# The clock check reads the routed DEF extracted as the slow timing views are,
# with the capacitance scaled for the slow corner as sign-off scales it, and
# never the flow's nominal extraction. The parasitics are extracted again
# whenever the DEF changes.
CLOCK_SPEF_DIRS := $(sort $(FINISH_DIR) $(LAYOUT_DIR))

$(CLOCK_SPEF_DIRS:%=%/$(TOP)_slow.key): %/$(TOP)_slow.key: FORCE | %/$(TOP).odb
	$(call stage_key,$*/$(TOP).def scripts/corner_spef.tcl,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(RCX_RULES))

$(CLOCK_SPEF_DIRS:%=%/$(TOP)_slow.spef): %/$(TOP)_slow.spef: %/$(TOP)_slow.key
	rm -f $@
	VIEW_CORNER=slow VIEW_DEF=$*/$(TOP).def VIEW_SPEF=$@ openroad -exit -no_init -no_splash -threads 1 \
	  scripts/corner_spef.tcl > $*/$(TOP)_slow.log 2>&1
	test -s $@

check-clock: $(LAYOUT_DIR)/$(TOP).odb $(LAYOUT_DIR)/$(TOP)_slow.spef
	python3 scripts/check_clock.py --def $(LAYOUT_DIR)/$(TOP).def --spef $(LAYOUT_DIR)/$(TOP)_slow.spef \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --lib $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) --sdc $(LAYOUT_SDC) --layer-rc $(LAYER_RC) --threads $(THREADS)

# Spare clusters by region, their reach and their use, in a layout's DEF
spares: $(LAYOUT_DIR)/$(TOP).odb scripts/spare_report.py
	python3 scripts/spare_report.py --def $(LAYOUT_DIR)/$(TOP).def --lef $(MACRO_LEFS) --halo $(MACRO_HALO) \
	  --report $(LAYOUT_DIR)/spares.rpt

check-scan: $(LAYOUT_DIR)/$(TOP).odb
	python3 scripts/check_scan.py $(LAYOUT_DIR)/$(TOP).v --build $(BUILD)/scan_check --threads $(THREADS)

# A static IR-drop estimate of the placed block at the feed points of
# signoff/mctf.toml, before routing; sign-off measures the routed block
IR_DIR := $(BUILD)/ir_estimate
export IR_DIR

ir-estimate: $(PLACE_DIR)/$(TOP).odb
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	IR_CONFIG=signoff/mctf.toml $(call run_pnr,scripts/check_ir.tcl,$(IR_DIR)/ir.log,$(IR_DIR)/run.json,)
	cat $(IR_DIR)/ir.rpt

# Workload power of a placed layout, from the activity of a sign-off run of
# the same netlist; the tree and repair buffers of the layout are propagated
ESTIMATE_DEF      ?= $(CTS_DIR)/$(TOP).def
ESTIMATE_ACTIVITY ?= $(BUILD)/signoff/mctf/activity/activity.tcl

power-estimate: $(CTS_DIR)/$(TOP).odb
	test -s $(ESTIMATE_ACTIVITY) || { echo "no activity in $(ESTIMATE_ACTIVITY)"; exit 1; }
	ESTIMATE_DEF=$(ESTIMATE_DEF) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) scripts/power_estimate.tcl

early: $(PLACE_DIR)/$(TOP).odb
	signoff run signoff/mctf.toml --early $(PLACE_DIR)/$(TOP).def

EQUIV_DIR  := $(BUILD)/equiv
EQUIV_LIBS := $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)

equiv: $(PLACE_DIR)/$(TOP).odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_reference,$(EQUIV_DIR)/in/reference.v,$(EQUIV_DIR)/reference.log,$(RTL_FILES))
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/synth.v
	cp $(PLACE_DIR)/$(TOP).v $(EQUIV_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_rtl_job,$(EQUIV_DIR)/rtl.yaml,in/reference.v,in/synth.v,in/stages)
	$(call equiv_layout_job,$(EQUIV_DIR)/layout.yaml,in/reference.v.boxes,in/synth.v,in/placed.v)
	$(call run_equiv,$(EQUIV_DIR),rtl.yaml,rtl.log)
	$(call run_equiv,$(EQUIV_DIR),layout.yaml,layout.log)

# The RTL of an earlier commit (by default the frozen one) against the current
# RTL, for a recoding that must change no function. The earlier RTL is proved
# equal to its own synthesized netlist, and that netlist register by register
# to the current one, whose registers take the earlier names where only the
# array form changed; make equiv proves the current RTL equal to the current
# netlist.
REF_COMMIT    ?= 507dede
REF_EQUIV_DIR := $(BUILD)/equiv_commit
ref_files      = $$(python3 -c 'import json; print(" ".join("$(1)/" + f for f in json.load(open("$(1)/design.json"))["files"]))')

equiv-commit: $(SYNTH_NETLIST)
	rm -rf $(REF_EQUIV_DIR) && mkdir -p $(REF_EQUIV_DIR)/in $(REF_EQUIV_DIR)/source
	git archive $(REF_COMMIT) rtl design.json | tar -x -C $(REF_EQUIV_DIR)/source
	$(MAKE) synth BUILD=$(REF_EQUIV_DIR)/build RTL_FILES="$(call ref_files,$(REF_EQUIV_DIR)/source)"
	$(call run_reference,$(REF_EQUIV_DIR)/in/reference.v,$(REF_EQUIV_DIR)/reference.log,\
	  $(call ref_files,$(REF_EQUIV_DIR)/source))
	cp $(REF_EQUIV_DIR)/build/synth/$(TOP).v $(REF_EQUIV_DIR)/in/earlier.v
	cp -r $(REF_EQUIV_DIR)/build/synth/stages $(REF_EQUIV_DIR)/in/stages
	python3 scripts/pair_registers.py --reference $(REF_EQUIV_DIR)/build/synth/registers.tsv \
	  --registers $(SYNTH_DIR)/registers.tsv --netlist $(SYNTH_NETLIST) --out $(REF_EQUIV_DIR)/in/current.v
	$(call equiv_rtl_job,$(REF_EQUIV_DIR)/rtl.yaml,in/reference.v,in/earlier.v,in/stages)
	$(call equiv_release_job,$(REF_EQUIV_DIR)/netlists.yaml,in/reference.v.boxes,in/earlier.v,in/current.v)
	$(call run_equiv,$(REF_EQUIV_DIR),netlists.yaml,netlists.log)
	$(call run_equiv,$(REF_EQUIV_DIR),rtl.yaml,rtl.log)

ci-flow: place check-floorplan equiv early

# The 120 MHz revision: the same constraints with both 8.70 ns values (the
# period and the crossing bound) at 8.33 ns, timed by sign-off on the routed
# block
FASTER_DIR := $(BUILD)/faster

$(FASTER_DIR)/mctf_func.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	sed 's/8\.70/$(FASTER_PERIOD)/g' $< > $@
	test $$(grep -c '$(FASTER_PERIOD)' $@) -eq 4

# Sign-off's timing of the 115 MHz layout at 8.33 ns, which the ECO rounds
# start from. Paths that miss are what the rounds repair, so a failing check
# does not stop the build; its parasitics must exist.
FASTER_SIGNOFF := $(BUILD)/signoff/faster

$(FASTER_SIGNOFF)/report.json: $(FASTER_DIR)/mctf_func.sdc $(FINISH_DIR)/$(TOP).odb
	-signoff run signoff/mctf.toml -j $(SIGNOFF_JOBS) -D func_sdc=$(FASTER_DIR)/mctf_func.sdc \
	  --only slack,clocks,electrical,sdc,constrained --out $(FASTER_SIGNOFF)
	test -s $(FASTER_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -s $(FASTER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

signoff-faster: $(FASTER_SIGNOFF)/report.json

# ----------------------------------------------------------------------------
# 120 MHz revision by timing ECO
# ----------------------------------------------------------------------------

# Each round is a script on a copy of the signed-off 115 MHz database
ECO_DIR    := $(BUILD)/eco120
ECO_ROUNDS := eco/round1.tcl
export ECO_DIR

$(ECO_DIR)/key: FORCE | $(FASTER_SIGNOFF)/report.json
	$(call stage_key,$(FINISH_DIR)/$(TOP).odb $(FASTER_DIR)/mctf_func.sdc \
	  $(FASTER_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(FASTER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(ECO_ROUNDS) flow/corners.tcl flow/tree_constraints.tcl tools/tools.mk tools/stage.tcl,\
	  $(CELL_LIB_FAST) $(MACRO_LIBS_FAST) $(RCX_RULES) $(FASTER_PERIOD) $(SETUP_MARGIN) $(FILL_CELLS) $(LAYOUT_ENV))

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/key
	$(LAYOUT_ENV) SDC_FUNC=$(FASTER_DIR)/mctf_func.sdc ECO_START=$(FINISH_DIR) ECO_PARASITICS=$(FASTER_SIGNOFF)/parasitics \
	  $(call run_pnr,eco/round1.tcl,$(ECO_DIR)/round1.log,$(ECO_DIR)/run.json,$(ECO_CHECKS))
	cat $(ECO_DIR)/round1.rpt

# Extraction of the revision
$(ECO_DIR)/$(TOP).spef: $(ECO_DIR)/$(TOP).odb
	SDC_FUNC=$(FASTER_DIR)/mctf_func.sdc STAGE_DB=$(ECO_DIR)/$(TOP).odb STAGE_SPEF=$@ \
	  $(call run_pnr,flow/extract.tcl,$(ECO_DIR)/extract.log,$(ECO_DIR)/extract.json,)

ECO_GDS        := $(ECO_DIR)/$(TOP).gds
ECO_FILLED_GDS := $(ECO_DIR)/$(TOP)_fill.gds

$(ECO_GDS): $(ECO_DIR)/$(TOP).odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --map $(LAYER_MAP) --top $(TOP) --out $@ > $(ECO_DIR)/gds.log 2>&1

$(ECO_FILLED_GDS): $(ECO_GDS) scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py --gds $(ECO_GDS) --out $@ --threads 3 > $(ECO_DIR)/fill.log 2>&1

eco: $(ECO_FILLED_GDS) $(ECO_DIR)/$(TOP).spef

# ----------------------------------------------------------------------------
# Views for the chip
# ----------------------------------------------------------------------------

# The views of one revision come from its routed layout and its functional
# constraints. make views writes the 115 MHz revision's; views-faster runs
# the same rules for the 120 MHz revision into its own folder.
VIEWS_DIR   := $(BUILD)/views
VIEW_LAYOUT := $(FINISH_DIR)
VIEW_SDC    := $(SDC_FUNC)
VIEW_GDS    := $(FILLED_GDS)
SDC_SHIFT   := constraints/mctf_shift.sdc

VIEW_DB      = $(VIEW_LAYOUT)/$(TOP).odb
VIEW_DEF     = $(VIEW_LAYOUT)/$(TOP).def
VIEW_NETLIST = $(VIEW_LAYOUT)/$(TOP).v
export VIEWS_DIR VIEW_DB VIEW_DEF VIEW_NETLIST VIEW_SDC

CELL_LIB_TYP   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(call macro_view,$(macro),lib,_typ_1p20V_25C.lib))
VIEW_CORNERS   := slow typ fast
export CELL_LIB_TYP MACRO_LIBS_TYP

view_cell_lib   = $(CELL_LIB_$(call upper,$(1)))
view_macro_libs = $(MACRO_LIBS_$(call upper,$(1)))
upper           = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

$(VIEWS_DIR)/key: FORCE | $(VIEW_DB)
	$(call stage_key,$(VIEW_DB) $(VIEW_DEF) $(VIEW_NETLIST) $(VIEW_SDC) $(SDC_SHIFT) flow/views.tcl \
	  scripts/corner_spef.tcl scripts/write_sdc.tcl scripts/sdc_slacks.tcl scripts/check_sdc.tcl \
	  tools/tools.mk tools/stage.tcl,$(CELL_LIB_SLOW) $(CELL_LIB_TYP) $(CELL_LIB_FAST) $(MACRO_LIBS_SLOW) \
	  $(MACRO_LIBS_TYP) $(MACRO_LIBS_FAST) $(RCX_RULES))

# Parasitics of each corner: the nominal extraction, with the capacitance
# scaled as sign-off scales it, which the router's own extraction cannot do
$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/key
	VIEW_CORNER=$* VIEW_SPEF=$@ openroad -exit -no_init -no_splash -threads 1 scripts/corner_spef.tcl \
	  > $(VIEWS_DIR)/spef_$*.log 2>&1
	test -s $@

# Each corner's timing view in a session of its own
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef
	VIEW_CORNER=$* VIEW_CELL_LIB="$(call view_cell_lib,$*)" VIEW_MACRO_LIBS="$(call view_macro_libs,$*)" \
	  $(call run_pnr,flow/views.tcl,$(VIEWS_DIR)/$*.log,$(VIEWS_DIR)/$*.json,)
	test -s $@

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_slow.lib
	test -s $@

# Constraints of each mode with the clock arrival written in, in the timer
# that sign-off uses, then read back without the helper and held to the same
# slacks
$(VIEWS_DIR)/$(TOP)_func.sdc: $(VIEW_SPEFS)
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/write_sdc.tcl \
	  > $(VIEWS_DIR)/sdc_func.log 2>&1
	CHECK_SDC=$@ sta -exit -no_init -no_splash -threads $(THREADS) scripts/check_sdc.tcl \
	  > $(VIEWS_DIR)/check_func.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/check_func.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEW_SPEFS)
	VIEW_SDC=$(SDC_SHIFT) openroad -exit -no_init -no_splash -threads $(THREADS) scripts/write_sdc.tcl \
	  > $(VIEWS_DIR)/sdc_shift.log 2>&1
	CHECK_SDC=$@ sta -exit -no_init -no_splash -threads $(THREADS) scripts/check_sdc.tcl \
	  > $(VIEWS_DIR)/check_shift.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/check_shift.log; exit 1; }

$(VIEWS_DIR)/pins.rst: $(VIEWS_DIR)/$(TOP).lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef $< --top $(TOP) --out $@

$(VIEWS_DIR)/pins.csv: $(VIEWS_DIR)/$(TOP).lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef $< --top $(TOP) --out $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/key
	cp $(VIEW_NETLIST) $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_GDS)
	cp $< $@

views: $(VIEW_GDS) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_func.sdc \
       $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/pins.rst $(VIEWS_DIR)/pins.csv \
       $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds

# The 120 MHz revision's views come from the same layout at 8.33 ns
views-faster: $(FASTER_DIR)/mctf_func.sdc $(FINISH_DIR)/$(TOP).odb $(FILLED_GDS)
	$(MAKE) views VIEWS_DIR=$(FASTER_DIR)/views VIEW_LAYOUT=$(FINISH_DIR) \
	  VIEW_SDC=$(FASTER_DIR)/mctf_func.sdc VIEW_GDS=$(FILLED_GDS)

# The 133 MHz grade's views come from the same layout at 7.50 ns. The views
# take their constraints' file name, and the folder is named views, as the
# run records of the view stage are.
GRADE_133_DIR := $(BUILD)/grade_133

$(GRADE_133_DIR)/mctf_func.sdc: $(LAYOUT_SDC_FUNC)
	mkdir -p $(@D)
	cp $< $@

views-133: $(GRADE_133_DIR)/mctf_func.sdc $(FINISH_DIR)/$(TOP).odb $(FILLED_GDS)
	$(MAKE) views VIEWS_DIR=$(GRADE_133_DIR)/views VIEW_LAYOUT=$(FINISH_DIR) \
	  VIEW_SDC=$(GRADE_133_DIR)/mctf_func.sdc VIEW_GDS=$(FILLED_GDS)

handoff: views views-faster views-133

# The LEF pins of the views against those of an earlier release's views,
# antenna figures aside
LEF_EARLIER ?=

lef-pins: $(VIEWS_DIR)/$(TOP).lef
	test -n "$(LEF_EARLIER)" || { echo "LEF_EARLIER names no LEF"; exit 1; }
	python3 scripts/lef_pins.py $(LEF_EARLIER) $(VIEWS_DIR)/$(TOP).lef

# Static drop of the routed block under sparser rails of the chip
# (runs/ir_pitch.rst). The instance power comes from a whole sign-off run of
# the same layout, which the script holds to the layout instance by instance.
IR_PITCH_DIR   := $(BUILD)/ir_pitch
IR_PITCHES     ?= 150 300 450 600 900
IR_PITCH_POWER ?= $(BUILD)/signoff/mctf/power/instances.tsv

ir-pitch: $(FINISH_DIR)/$(TOP).odb
	rm -rf $(IR_PITCH_DIR) && mkdir -p $(IR_PITCH_DIR)
	for pitch in $(IR_PITCHES); do \
	  IR_DIR=$(IR_PITCH_DIR) IR_PITCH=$$pitch IR_DEF=$(FINISH_DIR)/$(TOP).def IR_POWER=$(IR_PITCH_POWER) \
	    IR_CONFIG=signoff/mctf_block.toml openroad -exit -no_init -no_splash -threads 1 scripts/ir_pitch.tcl \
	    > $(IR_PITCH_DIR)/ir_$$pitch.log 2>&1 || { tail -n 5 $(IR_PITCH_DIR)/ir_$$pitch.log; exit 1; }; \
	  cat $(IR_PITCH_DIR)/ir_$$pitch.rpt; \
	done

# ----------------------------------------------------------------------------
# Release run
# ----------------------------------------------------------------------------

# A release from a clean checkout: the block to its filled GDS, the
# project's own checks on the routed layout at each grade, and a release run
# of sign-off on each grade's configuration, which allows no open item. Only
# SIGNOFF PASS counts. Release runs read the deck without its extra rules, and
# three side by side fit in 48 GB (make signoff -j3 SIGNOFF_JOBS=5). SIGNOFF_FLAGS= gives
# plain whole runs, which add the extra rules; two of those side by side need
# more than 48 GB.
SIGNOFF_FLAGS ?= --release

signoff_verdict = tail -1 $(1) | grep -q '^SIGNOFF PASS'

# The parent builds the layout and its fill before the recursive makes read
# them, so that only one make writes each file. Each recursive make
# checks the stage keys again, so the two revisions' checks run one after
# the other.
own-checks-115: check-floorplan xprop $(FILLED_GDS)
	$(MAKE) check-floorplan-final check-clock check-scan spares LAYOUT_DIR=$(FINISH_DIR)
	$(MAKE) density

own-checks-120: own-checks-115 $(FASTER_DIR)/mctf_func.sdc $(FILLED_GDS)
	$(MAKE) check-clock LAYOUT_DIR=$(FINISH_DIR) LAYOUT_SDC=$(FASTER_DIR)/mctf_func.sdc

# After the 120 MHz grade's check, so that no two recursive makes check the
# stage keys at once
own-checks-133: own-checks-120 $(LAYOUT_SDC_FUNC) $(FILLED_GDS)
	$(MAKE) check-clock LAYOUT_DIR=$(FINISH_DIR) LAYOUT_SDC=$(LAYOUT_SDC_FUNC)

signoff-115: own-checks-115 $(SYNTH_NETLIST) $(FILLED_GDS)
	mkdir -p $(BUILD)/signoff
	signoff run signoff/mctf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mctf \
	  | tee $(BUILD)/signoff/mctf.log
	$(call signoff_verdict,$(BUILD)/signoff/mctf.log)

signoff-120: own-checks-120 $(SYNTH_NETLIST) $(FILLED_GDS)
	mkdir -p $(BUILD)/signoff
	signoff run signoff/mctf_eco120.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mctf_eco120 \
	  | tee $(BUILD)/signoff/mctf_eco120.log
	$(call signoff_verdict,$(BUILD)/signoff/mctf_eco120.log)

signoff-133: own-checks-133 $(SYNTH_NETLIST) $(FILLED_GDS) $(LAYOUT_SDC_FUNC)
	mkdir -p $(BUILD)/signoff
	signoff run signoff/mctf_133.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mctf_133 \
	  | tee $(BUILD)/signoff/mctf_133.log
	$(call signoff_verdict,$(BUILD)/signoff/mctf_133.log)

signoff: signoff-115 signoff-120 signoff-133

# The kit's whole DRC deck on the filled GDS, with the extra rules that a
# release run leaves out for a block of over 10,000 cells. It runs the drc
# check alone and without --release, outside the release run and CI.
DRC_FULL_DIR  := $(BUILD)/signoff/drc_full
DRC_FULL_JOBS ?= 6

drc-full: $(SYNTH_NETLIST) $(FINISH_DIR)/$(TOP).odb $(FILLED_GDS)
	mkdir -p $(BUILD)/signoff
	signoff run signoff/mctf.toml -j $(DRC_FULL_JOBS) --only drc --out $(DRC_FULL_DIR) | tee $(DRC_FULL_DIR).log
	grep -q '^PASS  drc' $(DRC_FULL_DIR).log
	! grep -q 'extra rules were not run' $(DRC_FULL_DIR).log

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 12

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/model

bench:
	signoff run signoff/mctf.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/bench

# Sign-off's mutant draw repeats the testbench for each of its 50 mutants
# (about half an hour on 12 cores). Every release run judges it; CI leaves
# it out to stay near its time aim.
mutants:
	signoff run signoff/mctf.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/mutants

# The narrower frame at the minimum gap of specification 6.4. The sign-off
# bench takes at most 12 runs, so this run is left out of it and CI runs it.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

narrow-gap:
	mkdir -p $(BUILD)/narrow_gap
	$(call run_bench,narrow_gap,$(RTL_FILES) $(BENCH_FILES),$(SRAM_MODELS) $(CELL_MODELS),$(BUILD)/narrow_gap/sim.log); \
	  status=$$?; grep -m 6 '^BENCH' $(BUILD)/narrow_gap/sim.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/narrow_gap/sim.log

xprop:
	python3 scripts/check_xprop.py --threads 2

# Unit proofs that three survivors of sign-off's mutant draw change no
# output, where sign-off leaves them undecided. The survivor in the line
# buffer queue has no proof and runs only with --only 0.
mutant-proofs:
	python3 scripts/mutant_proofs.py $(BUILD)/formal --jobs 3

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: tools-present model-test bench narrow-gap mutant-proofs ci-flow xprop

all: finish gds fill views

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PDN_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(SCAN_DIR) $(CTS_DIR) \
	  $(GRT_DIR) $(DRT_DIR) $(FINISH_DIR) $(BUILD)/scan_check
