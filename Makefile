SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
LEVELS := sja_section sja_agg sja_top
PARTITIONS := sja_section sja_agg
# The functional constraints of every level; a speed grade has a folder of its own.
CONSTRAINTS := constraints
# The levels that this build lays out. A speed grade may take a level's layout from release 1.0.
LAID_OUT := $(LEVELS)

# PDK
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow scripts folder that holds the asap7 platform)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SLOW_VTS := LVT SLVT
cell_libs_of = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

# The RVT sequential view serves only the clock gate that the RTL instantiates.
SLOW_CELL_LIBS := $(call cell_libs_of,SS,$(SLOW_VTS)) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
SDC_HELPER_DIR := /opt/signoff

# RTL
# Each level reads only the files under its own top, so an edit elsewhere leaves it alone.
# The macro models in rtl/macros are for simulation only.
RTL_sja_section := $(shell python3 flow/rtl_files.py sja_section)
RTL_sja_agg := $(shell python3 flow/rtl_files.py sja_agg)
RTL_sja_top := $(shell python3 flow/rtl_files.py sja_top $(addprefix --box ,$(PARTITIONS)))
$(foreach level,$(LEVELS),$(if $(RTL_$(level)),,$(error no RTL file list for $(level))))

# SYNTHESIS
SLVT_LIMIT := 32
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SYNTH_SETTINGS := $(SYNTH_VERSION) $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS) $(WIRE_RC) $(SLVT_LIMIT)

# Outline areas in um2 for the budget views, from the floorplan estimate, and the port budgets
# that differ from half a period. They follow the partitions' functional constraints.
OUTLINE_AREA_sja_section := 12600
OUTLINE_AREA_sja_agg := 9000
BUDGETS_sja_agg := --input-budget-for 'res_*=650' --output-budget-for 'res_*=650'

# The top takes each partition as a black box with a timing view. Until a partition has its
# own view from layout, a budget view written from its ports stands in.
$(foreach partition,$(PARTITIONS),$(eval $(partition)_VIEW ?= $(BUILD)/$(partition)/synth/$(partition).budget.lib))
TOP_VIEWS = $(foreach partition,$(PARTITIONS),$($(partition)_VIEW))

define partition_views
$(BUILD)/$(1)/synth/ports.stamp: FORCE
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "$$(SYNTH_VERSION)" $$(RTL_$(1))

$(BUILD)/$(1)/synth/$(1).ports.json: $(BUILD)/$(1)/synth/ports.stamp
	$$(call port_list,$(1),$$@) 2> $$(@D)/ports.log

$(BUILD)/$(1)/synth/$(1).budget.lib: $(BUILD)/$(1)/synth/$(1).ports.json flow/budget_lib.py Makefile
	python3 flow/budget_lib.py $$< --module $(1) --area $$(OUTLINE_AREA_$(1)) $$(BUDGET_FLAGS) $$(BUDGETS_$(1)) -o $$@
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# $(1) level, $(2) black boxes, $(3) their views
define synthesis
$(BUILD)/$(1)/synth/inputs.stamp: FORCE $(3)
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "$$(SYNTH_SETTINGS) $(2)" $$(RTL_$(1)) $(CONSTRAINTS)/$(1).func.sdc tools/synth.tcl $(3)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.stamp
	@echo "synthesis of $(1), log in $$(@D)/synth.log"
	@$$(call synthesize,$(1),$(CONSTRAINTS)/$(1).func.sdc,$(2),$(3)) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@grep -h . $$(@D)/$(1).summary.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(eval $(call synthesis,sja_section))
$(eval $(call synthesis,sja_agg))
$(eval $(call synthesis,sja_top,$(PARTITIONS),$(TOP_VIEWS)))

synth: $(addprefix synth-,$(LEVELS))

# EQUIVALENCE
# A netlist other than the synthesized one is given by NETLIST=path.
CLOCKS_sja_section := clk
CLOCKS_sja_agg := clk
CLOCKS_sja_top := clk ring_clk
# Resets held at the start of a job. A level without one is compared from any power-up.
RESETS_sja_agg := rst_n=0
RESETS_sja_top := rst_n=0 ring_rst_n=0

define equivalence_target
equiv-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(call equivalence,$(1),$$(or $$(NETLIST),$(BUILD)/$(1)/synth/$(1).v),$(BUILD)/$(1)/synth/stages,$(2),$(3),$$(CLOCKS_$(1)))
endef
$(eval $(call equivalence_target,sja_section))
$(eval $(call equivalence_target,sja_agg))
$(eval $(call equivalence_target,sja_top,$(PARTITIONS),$(TOP_VIEWS)))

# EARLY SIGN-OFF
# Constraints of a level against its synthesized netlist, before any layout exists.
SIGNOFF := signoff

define early_target
early-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(SIGNOFF) run signoff/$(1).toml --early $$< --out $(BUILD)/signoff/$(1).early -j $$(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call early_target,$(level))))

# LAYOUT
-include flow/flow.mk
include flow/eco.mk
include flow/grade.mk
include flow/handoff.mk
include checks/checks.mk

# HELP
help:
	@echo "Targets:"
	@echo "  synth                  synthesize every level"
	@echo "  synth-LEVEL            synthesize one level into $(BUILD)/LEVEL/synth"
	@echo "  equiv-LEVEL          prove the synthesized netlist (or NETLIST=path) equal to the RTL"
	@echo "  early-LEVEL            early sign-off of the level's constraints on its synthesized netlist"
	@echo "  floorplan-LEVEL        floorplan of a level (flow/flow.mk)"
	@echo "  place-LEVEL            placement of a level with a timing report (flow/flow.mk)"
	@echo "  check-scan-LEVEL       shift through every scan chain of a level's layout netlist"
	@echo "  check-reset-x          four-state reset simulation of the RTL"
	@echo "  check-figures          utilization, channels, strip height and SLVT share"
	@echo "  checks                 all of the project's own checks"
	@echo "  bench-TEST             one run of the testbench in the simulator (TEST=workload, epoch, ...)"
	@echo "  ring-frame-bench       the second bench, ring frames around ring resets, seeds 1 to 3"
	@echo "  ci                     the landing checks"
	@echo "  signoff                every level to GDS, then sign-off and the project's checks, frozen and ECO"
	@echo "  eco                    the arbiter ECO on the routed section, and the top's GDS and views with it"
	@echo "  eco-starvation         the starvation run on the frozen and the ECO design, RTL and netlist"
	@echo "  eco-flat-timing        flat timing with the ECO section in all four places"
	@echo "  eco-scan               scan shift through every chain of the ECO section, alone and in the top"
	@echo "  signoff-g900           the 900 ps grade: layouts, sign-off of every level and the project's checks"
	@echo "  g900-layout            the 900 ps grade's layouts and views under $(BUILD)/g900"
	@echo "  g900-checks            scan shift, reset, figures and flat timing of the 900 ps grade"
	@echo "  handoff                GDS, LEF, Liberty, netlist, SPEF and SDC of every level, with a manifest"
	@echo "  clean                  remove $(BUILD)"
	@echo "Levels: $(LEVELS)"
	@echo "Settings: THREADS=$(THREADS)"
	@echo "Tools and their versions are listed in tools/README.rst."

# TESTBENCH
bench-%:
	$(call bench_run,$*)

# SECOND BENCH
# A seed passes when its run prints BENCH PASS last and no BENCH FAIL, so a run that stops
# early or never starts fails.
RING_FRAME_SEEDS := 1 2 3

ring-frame-bench:
	@mkdir -p $(BUILD)/ring_frame_bench; status=0; \
	for seed in $(RING_FRAME_SEEDS); do \
	  log=$(BUILD)/ring_frame_bench/seed$$seed.log; \
	  $(call ring_frame_run,$$seed) > $$log 2>&1 || status=1; \
	  grep '^BENCH FAIL' $$log; \
	  if grep -q '^BENCH FAIL' $$log || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "seed $$seed: failed, log $$log"; status=1; \
	  else \
	    echo "seed $$seed: BENCH PASS"; \
	  fi; \
	done; \
	exit $$status

ci:
	scripts/ci.sh

# SIGN-OFF
# Every level to GDS and its views, the top's bump feed points, the sign-off command at every
# level, then the project's own checks on the routed netlists, flat timing among them. The
# partitions are laid out first; the top's layout then runs beside the partitions' sign-off,
# and the project's checks and the ECO's layout beside the top's sign-off. The ECO section and
# the top after it are signed off next, beside the starvation check, flat timing and scan shift
# with the ECO section. One sign-off runs at a time. Each step runs even when an earlier one failed, and
# the target fails if any did. Each level's figures are written to runs/signoff.csv
# (SIGNOFF_FLAGS).
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= $(THREADS)
PARTITION_LAYOUTS := $(foreach level,$(PARTITIONS),gds-$(level) views-$(level))
SIGNOFF_LOGS := $(BUILD)/signoff/logs
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory $(PARTITION_LAYOUTS) || status=1; \
	{ $(MAKE) --no-print-directory gds-sja_top views-sja_top && $(MAKE) --no-print-directory bumps; } \
	  > $(SIGNOFF_LOGS)/top_layout.log 2>&1 & top_layout=$$!; \
	for level in $(PARTITIONS); do $(call signoff_level,$$level) || status=1; done; \
	wait $$top_layout || { status=1; tail -n 30 $(SIGNOFF_LOGS)/top_layout.log; }; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=6_final > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory eco > $(SIGNOFF_LOGS)/eco_layout.log 2>&1 & eco_layout=$$!; \
	$(call signoff_level,sja_top) || status=1; \
	wait $$checks || status=1; \
	wait $$eco_layout || { status=1; tail -n 30 $(SIGNOFF_LOGS)/eco_layout.log; }; \
	{ s=0; for target in eco-starvation eco-flat-timing eco-scan; do \
	    $(MAKE) --no-print-directory $$target || s=1; done; exit $$s; } \
	  > $(SIGNOFF_LOGS)/eco_checks.log 2>&1 & eco_checks=$$!; \
	for level in sja_section_eco sja_top_eco; do $(call signoff_level,$$level) || status=1; done; \
	wait $$eco_checks || status=1; \
	cat $(SIGNOFF_LOGS)/checks.log $(SIGNOFF_LOGS)/eco_checks.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

FORCE:

.PHONY: help synth clean ci signoff ring-frame-bench FORCE $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) \
  $(addprefix early-,$(LEVELS))
