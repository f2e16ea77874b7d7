# ============================================================================
# tools.mk
# Commands and options of the synthesis, layout, equivalence and simulation tools
# ============================================================================

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Cells that synthesis must not pick: clock gates come from the RTL, scan
# flops from the swap after the floorplan, delay cells from hold repair, and
# the design has no latch or three-state driver
SYNTH_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* \
                  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

# $(call run_synth,LOG)
run_synth = DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
            $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(1) 2>&1

# $(call run_reference,OUT,LOG[,FILES]): the RTL (by default RTL_FILES) as
# word-level cells for the equivalence check
run_reference = $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) \
                --findings $(1).findings -o $(1) $(or $(3),$(RTL_FILES)) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A stage ends in failure where a constraint names nothing, a value is guessed
# or one of the checks named for the stage fails at its end.
# $(call run_pnr,SCRIPT,LOG,RECORD,CHECKS)
run_pnr = STAGE_SCRIPT=$(1) STAGE_CHECKS="$(4)" \
          $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) \
          --run-record $(3) --no-guess $(PNR_ALLOW) $(PNR_ALLOW_$(stage_of)) -log $(2) tools/stage.tcl > /dev/null 2>&1
stage_of = $(notdir $(patsubst %/,%,$(dir $(3))))

# End-of-run checks by stage
FLOORPLAN_CHECKS := clocked timed
PDN_CHECKS       := power_grid
PLACE_CHECKS     := placement power_grid clocked timed
SCAN_CHECKS      := placement power_grid clocked timed
CTS_CHECKS       := placement power_grid clocked timed
GRT_CHECKS       := placement power_grid clocked timed
DRT_CHECKS       := placement power_grid routed route_violations antennas
# The platform's Liberty of the 512x64 SRAM gives its read data a capacitance
# limit of none ("6.4e-14" pF), which no load meets, so the finish stage
# leaves limits to its own report and to sign-off
FINISH_CHECKS    := placement power_grid routed route_violations antennas clocked timed setup hold
# An ECO round ends with the revision's timing on sign-off's parasitics of its
# start, or on estimated wires where it changed cells
ECO_CHECKS       := placement power_grid routed route_violations antennas clocked timed setup hold

PNR_ALLOW :=

# The stages after placement load the slow and fast corners, and the
# end-of-run timing checks, which name no corner, take the first (STA-1556).
# The tree builder reports the SRAM clock latency as removed once it has
# built it as skew, which is the intent of the clock tree stage (CTS-9357).
PNR_ALLOW_cts := --allow CTS-9357,STA-1556
PNR_ALLOW_grt := --allow STA-1556
# The router holds no rule for preferred via enclosure, metal density or
# current density (DRT-9890); density and drop are judged at sign-off
PNR_ALLOW_drt := --allow STA-1556,DRT-9890
# The repair of partly extracted nets routes like the router stage
PNR_ALLOW_repair := --allow STA-1556,DRT-9890
# The last reports time the faster revision's clock, which replaces the
# base clock of the same name (STA-9735)
PNR_ALLOW_finish := --allow STA-1556,STA-9735,DRT-9890
# The timing model leaves out the clock-to-clock bounds between clk_reg and
# clk_core, which only ever make a port arc tighter (LPN-0006)
PNR_ALLOW_views := --allow LPN-0006
# The ECO round and its extraction load both corners (STA-1556), and the
# router holds no density or current rule (DRT-9890)
PNR_ALLOW_eco120 := --allow STA-1556,DRT-9890

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The RTL is proved against the synthesized netlist, guided by the stages of
# synthesis, and that netlist register by register against the placed one.
# The checker refuses links and inputs in its working folder, so it runs in the
# real path of the folder with the inputs one folder below.
# $(call run_equiv,FOLDER,JOB,LOG)
run_equiv = cd -P $(1) && $(EQUIV_TOOL) --config $(2) > $(3) 2>&1

EQUIV_WALL_S := 600

# An x that the RTL writes may take any value in the netlist
equiv_golden_x = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1) && echo dont_care || echo free)

# $(call equiv_common,FILE)
define equiv_common
	{ echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "clock: [clk_core, clk_reg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	} >> $(1)
endef

# $(call equiv_rtl_job,FILE,REFERENCE,NETLIST,STAGES)
define equiv_rtl_job
	{ echo "input_paths:"; \
	  echo "  - ['$(2)', '$(2).boxes']"; \
	  echo "  - ['$(3)', '$(2).boxes']"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_core_n: 0, rst_reg_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: $(call equiv_golden_x,$(dir $(1))$(2).findings)"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['$(4)']"; \
	  echo "report_json: rtl.json"; \
	} > $(1)
	$(call equiv_common,$(1))
endef

# $(call equiv_layout_job,FILE,BOXES,GOLDEN,CANDIDATE)
define equiv_layout_job
	{ echo "input_paths:"; \
	  echo "  - ['$(3)', '$(2)']"; \
	  echo "  - ['$(4)', '$(2)']"; \
	  echo "registers: paired"; \
	  echo "report_json: layout.json"; \
	} > $(1)
	$(call equiv_common,$(1))
endef

# $(call equiv_release_job,FILE,BOXES,EARLIER,CURRENT): the netlist of an
# earlier release against the current one, register by register. A bank that
# now sits behind a clock gate held an enable in the earlier netlist, so a
# library clock gate stands for the enable of its flops here. The gates
# themselves are proved against the current RTL by the rtl job of make equiv
# and by sign-off, where both sides hold them.
define equiv_release_job
	{ echo "input_paths:"; \
	  echo "  - ['$(3)', '$(2)']"; \
	  echo "  - ['$(4)', '$(2)']"; \
	  echo "registers: paired"; \
	  echo "clock_gates: as_enables"; \
	  echo "report_json: release.json"; \
	} > $(1)
	$(call equiv_common,$(1))
endef

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four states, with the kit's cell and macro models in their functional form
# and without timing checks, since the runs have no delays
# $(call run_four_state,TOP,SOURCES,LIBRARIES,LOG)
run_four_state = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
                 $(2) $(foreach lib,$(3),-v $(lib)) --top $(1) > $(4) 2>&1

# One run of the testbench in four states, with the same models
# $(call run_bench,RUN,SOURCES,LIBRARIES,LOG)
run_bench = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL \
            $(2) $(foreach lib,$(3),-v $(lib)) --top mctf_tb +test=$(1) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Presence
# ----------------------------------------------------------------------------

tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
