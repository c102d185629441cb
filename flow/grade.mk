# SPEED GRADE: 900 PS
# Release 1.0 (the frozen RTL with the arbiter ECO) at a 900 ps core clock, in the same outlines,
# with the same pins and pin order. The section is release 1.0's section after the ECO, as laid
# out, with timing views written from the grade's constraints. The aggregation partition and the
# top are synthesized and laid out again from the grade's constraints (constraints/g900), in
# release 1.0's outlines. The grade builds under $(G900) in a make of its own, which takes
# release 1.0's layouts from $(BUILD); release 1.0 itself is not touched.
G900 := $(BUILD)/g900
G900_PERIOD_NS := 0.9
G900_LEVELS := $(addsuffix _g900,$(LEVELS))
G900_MAKE = $(MAKE) --no-print-directory GRADE=g900 BUILD=$(G900) RELEASE_BUILD=$(BUILD) \
  CONSTRAINTS=constraints/g900 LAID_OUT="sja_agg sja_top" FINISH_FROM_sja_top=5_7_hold THREADS=$(THREADS)

# The grade's revision of the lane (eco/g900/) is applied to a copy of the ECO's RTL under $(G900).
G900_PATCHES := $(sort $(wildcard eco/g900/*.patch))
G900_LANE := $(G900)/rtl/sja_lane.sv

ifeq ($(GRADE),g900)
# INSIDE THE GRADE'S MAKE
# The top reads the revised lane from the grade's copy, which release 1.0's make writes.
RTL_sja_top := $(patsubst rtl/sja_lane.sv,$(BUILD)/rtl/sja_lane.sv,$(RTL_sja_top))
$(BUILD)/rtl/sja_lane.sv:
	@test -f $@ || { echo "$@ is missing: make $(BUILD)/sources first"; exit 1; }

# The top's synthesis takes budget views at the grade's clock: half a period on each side.
BUDGET_FLAGS := --period 900 --input-budget 450 --output-budget 450
BUDGETS_sja_agg := --input-budget-for 'res_*=550' --output-budget-for 'res_*=550'

# Release 1.0's outline of the aggregation partition (DIEAREA 37.098 x 179.820 um); its height
# follows from the bank stack, which the grade does not change.
LAYOUT_ENV_sja_agg := OUTLINE_WIDTH=37.098 PINS_DEF=$(RELEASE_BUILD)/sja_agg/layout/6_final.def

# The top reads the grade's partition views.
LAYOUT_ENV_sja_top := PARTITION_BUILD=$(BUILD) PINS_DEF=$(RELEASE_BUILD)/sja_top/layout/6_final.def \
  LEVEL_SETTINGS=flow/g900/sja_top.tcl
LAYOUT_INPUTS_sja_top := flow/g900/sja_top.tcl $(PNR_SETTINGS)

# The section's final layout is release 1.0's after the arbiter ECO.
G900_SECTION_SOURCE := $(RELEASE_BUILD)/eco/sja_section/layout
G900_SECTION_FILES := $(addprefix $(BUILD)/sja_section/layout/6_final.,odb def v spef gds)
$(G900_SECTION_FILES): $(BUILD)/sja_section/layout/6_final.%: $(G900_SECTION_SOURCE)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
# The floorplan figures read the floorplan too, which the ECO took from the frozen section.
$(BUILD)/sja_section/layout/2_floorplan.def: $(RELEASE_BUILD)/sja_section/layout/2_floorplan.def
	@mkdir -p $(@D)
	cp $< $@
section-layout: $(G900_SECTION_FILES) $(BUILD)/sja_section/layout/2_floorplan.def
# Its views read the cell flavors from its final netlist, as the ECO's views do.
LAYOUT_NETLIST_sja_section := $(BUILD)/sja_section/layout/6_final.v
.PHONY: section-layout

# CLOCK TRIM, HOLD CEILING AND HOLD ECO AT THE TOP
# The routed top first brings each lane clock group back to its target on the extracted wires
# (flow/clock_trim.tcl), then loses hold cells on the lane input paths where a path keeps more
# hold at the fast corner than the ceiling (flow/hold_ceiling.tcl), then takes hold buffers
# where sign-off's single-corner reading finds hold short (flow/hold_eco.tcl). The hold ECO's
# wires move the mean, so a kind of clock group whose mean over the lanes has moved more than
# 1 ps off its target is trimmed again, and the hold that this takes is mended by a second hold
# ECO. The final stage finishes 5_7_hold in place of 5_2_fix.
TOP_ECO_INPUTS := flow/common.tcl flow/sja_top.tcl $(CONSTRAINTS)/sja_top.func.sdc $(LAYOUT_INPUTS_sja_top)

$(sja_top_layout)/5_3_clock.odb.stamp: FORCE $(sja_top_layout)/5_2_fix.odb flow/clock_trim.tcl $(TOP_ECO_INPUTS)
	@flow/content_stamp.sh $@ "" $(sja_top_layout)/5_2_fix.odb flow/clock_trim.tcl $(TOP_ECO_INPUTS)

# $(call clock_trim,FROM,STAGE,BAND)
define clock_trim
	$(call layout_step,sja_top,$(2)_plan,$(CORNER_LIBS) CLOCK_TRIM_STEP=plan CLOCK_TRIM_FROM=$(1) CLOCK_TRIM_STAGE=$(2) \
	  CLOCK_TRIM_BAND=$(3) $(PNR) flow/clock_trim.tcl)
	@grep '^clock trim:' $(sja_top_layout)/logs/$(2)_plan.log
	$(call layout_step,sja_top,$(2),$(CORNER_LIBS) CLOCK_TRIM_STEP=fix CLOCK_TRIM_FROM=$(1) CLOCK_TRIM_STAGE=$(2) \
	  $(PNR) flow/clock_trim.tcl)
	@grep -E '^(clock trim|route|timing):' $(sja_top_layout)/logs/$(2).log
endef

$(sja_top_layout)/5_3_clock.odb: $(sja_top_layout)/5_3_clock.odb.stamp
	$(call clock_trim,5_2_fix,5_3_clock,0)

$(sja_top_layout)/5_4_ceiling.odb.stamp: FORCE $(sja_top_layout)/5_3_clock.odb flow/hold_ceiling.tcl $(TOP_ECO_INPUTS)
	@flow/content_stamp.sh $@ "" $(sja_top_layout)/5_3_clock.odb flow/hold_ceiling.tcl $(TOP_ECO_INPUTS)

$(sja_top_layout)/5_4_ceiling.odb: $(sja_top_layout)/5_4_ceiling.odb.stamp
	$(call layout_step,sja_top,5_4_ceiling_plan,$(CORNER_LIBS) HOLD_CEILING_STEP=plan $(PNR) flow/hold_ceiling.tcl)
	@grep '^hold ceiling:' $(sja_top_layout)/logs/5_4_ceiling_plan.log
	$(call layout_step,sja_top,5_4_ceiling,$(CORNER_LIBS) HOLD_CEILING_STEP=fix $(PNR) flow/hold_ceiling.tcl)
	@grep -E '^(hold ceiling|route|timing):' $(sja_top_layout)/logs/5_4_ceiling.log

$(sja_top_layout)/5_5_hold.odb.stamp: FORCE $(sja_top_layout)/5_4_ceiling.odb flow/hold_eco.tcl $(TOP_ECO_INPUTS)
	@flow/content_stamp.sh $@ "" $(sja_top_layout)/5_4_ceiling.odb flow/hold_eco.tcl $(TOP_ECO_INPUTS)

# $(call hold_eco,FROM,STAGE)
define hold_eco
	$(call layout_step,sja_top,$(2)_list,$(CORNER_LIBS) HOLD_ECO_STEP=list HOLD_ECO_FROM=$(1) HOLD_ECO_STAGE=$(2) \
	  $(PNR) flow/hold_eco.tcl)
	@grep '^hold eco:' $(sja_top_layout)/logs/$(2)_list.log
	$(call layout_step,sja_top,$(2)_setup,$(CORNER_LIBS) HOLD_ECO_STEP=setup HOLD_ECO_FROM=$(1) HOLD_ECO_STAGE=$(2) \
	  $(PNR) flow/hold_eco.tcl)
	$(call layout_step,sja_top,$(2),$(CORNER_LIBS) HOLD_ECO_STEP=fix HOLD_ECO_FROM=$(1) HOLD_ECO_STAGE=$(2) \
	  $(PNR) flow/hold_eco.tcl)
	@grep -E '^(hold eco|route|timing):' $(sja_top_layout)/logs/$(2).log
endef

$(sja_top_layout)/5_5_hold.odb: $(sja_top_layout)/5_5_hold.odb.stamp
	$(call hold_eco,5_4_ceiling,5_5_hold)

$(sja_top_layout)/5_6_clock.odb.stamp: FORCE $(sja_top_layout)/5_5_hold.odb flow/clock_trim.tcl $(TOP_ECO_INPUTS)
	@flow/content_stamp.sh $@ "" $(sja_top_layout)/5_5_hold.odb flow/clock_trim.tcl $(TOP_ECO_INPUTS)

$(sja_top_layout)/5_6_clock.odb: $(sja_top_layout)/5_6_clock.odb.stamp
	$(call clock_trim,5_5_hold,5_6_clock,1)

$(sja_top_layout)/5_7_hold.odb.stamp: FORCE $(sja_top_layout)/5_6_clock.odb flow/hold_eco.tcl $(TOP_ECO_INPUTS)
	@flow/content_stamp.sh $@ "" $(sja_top_layout)/5_6_clock.odb flow/hold_eco.tcl $(TOP_ECO_INPUTS)

$(sja_top_layout)/5_7_hold.odb: $(sja_top_layout)/5_7_hold.odb.stamp
	$(call hold_eco,5_6_clock,5_7_hold)
	$(call layout_step,sja_top,5_7_hold_ceiling_fast,$(CORNER_LIBS) HOLD_CEILING_STEP=report HOLD_CEILING_CORNER=fast \
	  HOLD_CEILING_REPORT_STAGE=5_7_hold $(PNR) flow/hold_ceiling.tcl)
	$(call layout_step,sja_top,5_7_hold_ceiling_slow,$(CORNER_LIBS) HOLD_CEILING_STEP=report HOLD_CEILING_CORNER=slow \
	  HOLD_CEILING_REPORT_STAGE=5_7_hold $(PNR) flow/hold_ceiling.tcl)
	@grep -h '^hold ceiling:' $(sja_top_layout)/logs/5_7_hold_ceiling_*.log

else
# RELEASE 1.0'S MAKE
# The grade's copy of the RTL: the ECO's copy with the lane revision.
$(G900)/sources.stamp: FORCE $(ECO_DIR)/sources
	@mkdir -p $(@D)
	@flow/content_stamp.sh $@ "" $(ECO_DIR)/sources.stamp $(G900_PATCHES)

$(G900)/sources: $(G900)/sources.stamp
	rm -rf $(G900)/rtl
	cp -r $(ECO_DIR)/rtl $(G900)/rtl
	for patch in $(G900_PATCHES); do patch -s -p1 -d $(G900) < $$patch || exit 1; done
	touch $@

# Design descriptions at the grade's clock, from the ECO's copies of the released ones. Every
# file comes from the ECO's copy but the lane, which comes from the grade's.
$(G900)/designs/%.json: $(ECO_DIR)/sources $(G900)/sources flow/grade_design.py constraints/g900/%.func.sdc
	@mkdir -p $(@D)
	python3 flow/grade_design.py $(ECO_DIR)/designs/$*.json --period-ns $(G900_PERIOD_NS) \
	  --sdc constraints/g900/$*.func.sdc --replace $(ECO_DIR)/rtl/sja_lane.sv=$(G900_LANE) -o $@
G900_DESIGNS := $(foreach level,$(LEVELS),$(G900)/designs/$(level).json)

# LAYOUTS AND VIEWS OF THE GRADE
# Release 1.0's layouts and views come first: the ECO section, which the grade takes, and the
# aggregation partition and the top, whose outlines, pins and abstracts the grade keeps. The
# grade's make then copies the section, writes its views, and lays out the aggregation
# partition and the top.
g900-layout: eco-section views-sja_section views-sja_agg views-sja_top $(G900)/sources $(G900_DESIGNS)
	@$(G900_MAKE) section-layout views-sja_section
	@$(G900_MAKE) gds-sja_agg views-sja_agg final-sja_agg
	@$(G900_MAKE) gds-sja_top views-sja_top final-sja_top
	@$(call g900_same_abstracts)

# The grade's abstracts must equal release 1.0's in outline and pins, so that either grade fits
# the same slot: the LEF of each level, with obstructions left out, is compared.
define g900_same_abstracts
for level in sja_section sja_agg sja_top; do \
  python3 flow/lef_outline.py --compare $(BUILD)/$$level/views/$$level.lef $(G900)/$$level/views/$$level.lef \
    || exit 1; done
endef

# EARLY SIGN-OFF OF THE GRADE
# The grade's constraints against its synthesized netlists, before any layout exists: the
# section's after the ECO, and the aggregation partition's and the top's from the grade's own
# synthesis.
g900-early-sja_section: $(G900)/designs/sja_section.json $(ECO_SYNTH)/sja_section.v
	$(SIGNOFF) run signoff/sja_section_g900.toml --early $(ECO_SYNTH)/sja_section.v \
	  --out $(BUILD)/signoff/sja_section_g900.early -j $(THREADS)

g900-early-sja_agg g900-early-sja_top: g900-early-%: $(G900)/sources $(G900)/designs/%.json
	@$(G900_MAKE) synth-$*
	$(SIGNOFF) run signoff/$*_g900.toml --early $(G900)/$*/synth/$*.v --out $(BUILD)/signoff/$*_g900.early -j $(THREADS)

g900-early: g900-early-sja_section g900-early-sja_agg g900-early-sja_top

# THE PROJECT'S CHECKS ON THE GRADE
# Scan shift through every chain, the floorplan figures and the top's lane clock groups on the
# grade's layouts, the
# four-state reset check on the grade's RTL, and flat timing at the grade's clock (func,
# from constraints/g900) and in scan shift (whose constraints the grade does not change).
g900-checks: $(G900)/sources
	@status=0; \
	for target in check-scan-sja_section check-scan-sja_agg check-scan-sja_top check-figures check-clock-groups; do \
	  $(G900_MAKE) $$target CHECK_STAGE=6_final || status=1; done; \
	$(MAKE) --no-print-directory check-reset-x RESET_RTL=$(G900)/rtl CHECKS=$(G900)/checks || status=1; \
	$(G900_MAKE) check-flat-timing FLAT_MODES=func FLAT_SDC_DIR=constraints/g900 FLAT_OUT=$(G900)/checks/flat-timing-func \
	  || status=1; \
	$(G900_MAKE) check-flat-timing FLAT_MODES=shift FLAT_SDC_DIR=constraints FLAT_OUT=$(G900)/checks/flat-timing-shift \
	  || status=1; \
	exit $$status

# SIGN-OFF OF THE GRADE
# The layouts first; the section and the aggregation partition are signed off, then the top,
# beside the project's checks. One sign-off runs at a time, and each step runs even when an
# earlier one failed; the target fails if any did.
signoff-g900:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory g900-layout || status=1; \
	$(MAKE) --no-print-directory g900-checks > $(SIGNOFF_LOGS)/g900_checks.log 2>&1 & checks=$$!; \
	for level in $(G900_LEVELS); do $(call signoff_level,$$level) || status=1; done; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_LOGS)/g900_checks.log; \
	exit $$status

.PHONY: g900-layout g900-checks signoff-g900 g900-early g900-early-sja_section g900-early-sja_agg g900-early-sja_top
endif
