# Each step runs in a session of its own and logs to the level's logs/ folder. The log's
# tail is printed when the step fails.
define layout_step
	@mkdir -p $(BUILD)/$(1)/layout/logs
	@echo "$(2) of $(1), log in $(BUILD)/$(1)/layout/logs/$(2).log"
	@$(LAYOUT_ENV_$(1)) LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(BUILD)/$(1)/layout NETLIST=$(or $(LAYOUT_NETLIST_$(1)),$(BUILD)/$(1)/synth/$(1).v) SDC=$(CONSTRAINTS)/$(1).func.sdc STAGE=$(4) CELL_LIBS="$(SLOW_CELL_LIBS)" $(3) > $(BUILD)/$(1)/layout/logs/$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/layout/logs/$(2).log; exit 1)
endef

define layout_rules
$(1)_layout := $(BUILD)/$(1)/layout

$$($(1)_layout)/2_floorplan.odb.stamp: FORCE $(BUILD)/$(1)/synth/$(1).v $(CONSTRAINTS)/$(1).func.sdc flow/common.tcl flow/$(1).tcl flow/scan.tcl flow/floorplan.tcl $(wildcard flow/*_$(2).tcl) $(PNR_SETTINGS) $(3)
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "$$(LAYOUT_ENV_$(1))" $(BUILD)/$(1)/synth/$(1).v $(CONSTRAINTS)/$(1).func.sdc flow/common.tcl flow/$(1).tcl flow/scan.tcl flow/floorplan.tcl $(wildcard flow/*_$(2).tcl) $(PNR_SETTINGS) $(3) $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/2_floorplan.odb : $$($(1)_layout)/2_floorplan.odb.stamp
	$$(call layout_step,$(1),2_floorplan,$$(PNR) flow/floorplan.tcl)

$$($(1)_layout)/3_1_global.odb.stamp: FORCE $$($(1)_layout)/2_floorplan.odb flow/place_global.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc flow/scan.tcl $(wildcard flow/*_$(2).tcl)
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/2_floorplan.odb flow/place_global.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc flow/scan.tcl $(wildcard flow/*_$(2).tcl) $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/3_1_global.odb : $$($(1)_layout)/3_1_global.odb.stamp
	$$(call layout_step,$(1),3_1_global,$$(PNR) flow/place_global.tcl)

$$($(1)_layout)/3_place.odb.stamp: FORCE $$($(1)_layout)/3_1_global.odb flow/place_detail.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/3_1_global.odb flow/place_detail.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/3_place.odb : $$($(1)_layout)/3_place.odb.stamp
	$$(call layout_step,$(1),3_place,$$(PNR) flow/place_detail.tcl)

$$($(1)_layout)/3_place.timed.stamp: FORCE $$($(1)_layout)/3_place.odb flow/timing.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/3_place.odb flow/timing.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/3_place.timed : $$($(1)_layout)/3_place.timed.stamp
	$$(call layout_step,$(1),3_place_timing,$$(PNR) flow/timing.tcl,3_place)
	@grep '^timing:' $$($(1)_layout)/logs/3_place_timing.log
	@touch $$@

$$($(1)_layout)/reports/3_place.png.stamp: FORCE $$($(1)_layout)/3_place.odb flow/picture.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/3_place.odb flow/picture.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/reports/3_place.png : $$($(1)_layout)/reports/3_place.png.stamp
	$$(call layout_step,$(1),3_place_picture,QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/picture.tcl,3_place)

floorplan-$(1): $$($(1)_layout)/2_floorplan.odb
place-$(1): $$($(1)_layout)/3_place.odb $$($(1)_layout)/3_place.timed
picture-$(1): $$($(1)_layout)/reports/3_place.png

check-floorplan-$(1): $$($(1)_layout)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/check_floorplan.py --level $(1) --def $$($(1)_layout)/3_place.def $(4)

.PHONY: floorplan-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
endef

# The top takes each partition's routed views: its abstract and its Liberty of every corner.
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(addprefix $(BUILD)/$(level)/views/$(level),.lef _slow.lib _typical.lib _fast.lib))

# Release 1.0's top is finished from its hold ceiling stage (HOLD CEILING AT THE TOP, below).
ifeq ($(GRADE),)
FINISH_FROM_sja_top := 5_4_ceiling
endif

# A level that this build does not lay out (LAID_OUT) has its final database from elsewhere.
$(foreach level,$(LEVELS),$(eval $(level)_layout := $(BUILD)/$(level)/layout))
$(foreach level,$(filter $(LAID_OUT),$(PARTITIONS)),$(eval $(call layout_rules,$(level),partition)))
$(eval $(call layout_rules,sja_top,top,$(PARTITION_VIEWS),$(addprefix --lef ,$(filter %.lef,$(PARTITION_VIEWS)))))

# CLOCK TREE, ROUTING AND HAND-OFF
# Stages behind the clock tree are repaired at the slow and the fast corner. The views for the
# top are written at every corner, each in a session of its own.
FAST_CELL_LIBS := $(call cell_libs_of,FF,$(SLOW_VTS)) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
TYPICAL_CELL_LIBS := $(call cell_libs_of,TT,$(SLOW_VTS)) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
CORNER_LIBS = FAST_CELL_LIBS="$(FAST_CELL_LIBS)" TYPICAL_CELL_LIBS="$(TYPICAL_CELL_LIBS)"
VIEW_CORNERS := slow typical fast

PYTHON_EXE ?= python3
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(1) level, $(2) GDS of the hardened partitions that it holds
define routing_rules
$$($(1)_layout)/4_cts.odb.stamp: FORCE $$($(1)_layout)/3_place.odb flow/cts.tcl flow/common.tcl flow/$(1).tcl flow/scan.tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/3_place.odb flow/cts.tcl flow/common.tcl flow/$(1).tcl flow/scan.tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/4_cts.odb : $$($(1)_layout)/4_cts.odb.stamp
	$$(call layout_step,$(1),4_cts,$$(CORNER_LIBS) $$(PNR) flow/cts.tcl)
	@grep '^timing: 4_cts' $$($(1)_layout)/logs/4_cts.log

$$($(1)_layout)/5_1_grt.odb.stamp: FORCE $$($(1)_layout)/4_cts.odb flow/route.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/4_cts.odb flow/route.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/5_1_grt.odb $$($(1)_layout)/5_route.odb &: $$($(1)_layout)/5_1_grt.odb.stamp
	$$(call layout_step,$(1),5_route,$$(CORNER_LIBS) $$(PNR) flow/route.tcl)
	@grep -E '^(timing|route):|GRT-9010' $$($(1)_layout)/logs/5_route.log

$$($(1)_layout)/5_2_fix.odb.stamp: FORCE $$($(1)_layout)/5_route.odb flow/route_fix.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/5_route.odb flow/route_fix.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/5_2_fix.odb : $$($(1)_layout)/5_2_fix.odb.stamp
	$$(call layout_step,$(1),5_2_fix,$$(CORNER_LIBS) $$(PNR) flow/route_fix.tcl)
	@grep -E '^(timing|route|route fix):' $$($(1)_layout)/logs/5_2_fix.log

$$($(1)_layout)/6_final.odb.stamp: FORCE $$($(1)_layout)/$(or $(FINISH_FROM_$(1)),5_2_fix).odb flow/finish.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/$(or $(FINISH_FROM_$(1)),5_2_fix).odb flow/finish.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/6_final.odb $$($(1)_layout)/6_final.def $$($(1)_layout)/6_final.v $$($(1)_layout)/6_final.spef &: $$($(1)_layout)/6_final.odb.stamp
	$$(call layout_step,$(1),6_final,$$(CORNER_LIBS) FINISH_FROM=$(or $(FINISH_FROM_$(1)),5_2_fix) $$(PNR) flow/finish.tcl)
	@grep -E '^(timing|final):' $$($(1)_layout)/logs/6_final.log

$$($(1)_layout)/6_final.gds.stamp: FORCE $$($(1)_layout)/6_final.def flow/gds.py flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $(2)
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/6_final.def flow/gds.py flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $(2) $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/6_final.gds : $$($(1)_layout)/6_final.gds.stamp
	@echo "6_final_gds of $(1), log in $$($(1)_layout)/logs/6_final_gds.log"
	@$$(PYTHON_EXE) flow/gds.py --top $(1) --def $$($(1)_layout)/6_final.def --tech $$(LAYER_TECH) --lef $$(TECH_LEF) $$(CELL_LEFS) $$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $$(MACRO_LEFS) --gds $$(CELL_GDS) $(if $(2),--blocks $(2) --lef $(filter %.lef,$(PARTITION_VIEWS))) --empty '$$(EMPTY_CELLS)' -o $$@ > $$($(1)_layout)/logs/6_final_gds.log 2>&1 || (tail -30 $$($(1)_layout)/logs/6_final_gds.log; exit 1)

$$($(1)_layout)/reports/6_final.png.stamp: FORCE $$($(1)_layout)/6_final.def flow/picture.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/6_final.def flow/picture.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$$($(1)_layout)/reports/6_final.png : $$($(1)_layout)/reports/6_final.png.stamp
	$$(call layout_step,$(1),6_final_picture,QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/picture.tcl,6_final)

cts-$(1): $$($(1)_layout)/4_cts.odb
route-$(1): $$($(1)_layout)/5_2_fix.odb
final-$(1): $$($(1)_layout)/6_final.odb $$($(1)_layout)/reports/6_final.png
gds-$(1): $$($(1)_layout)/6_final.gds

.PHONY: cts-$(1) route-$(1) final-$(1) gds-$(1)
endef

# $(1) level: its timing views, from its final database
define view_rules
# The timing views leave out the port drivers, which the top's own cells replace.
$(BUILD)/$(1)/views/$(1).views.sdc.stamp: FORCE $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$(BUILD)/$(1)/views/$(1).views.sdc : $(BUILD)/$(1)/views/$(1).views.sdc.stamp
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(CONSTRAINTS)/$(1).func.sdc > $$@

$(BUILD)/$(1)/views/$(1).lef.stamp: FORCE $$($(1)_layout)/6_final.odb $(BUILD)/$(1)/views/$(1).views.sdc flow/views.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/6_final.odb $(BUILD)/$(1)/views/$(1).views.sdc flow/views.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib &: $(BUILD)/$(1)/views/$(1).lef.stamp
	$$(call layout_step,$(1),views_slow,$$(CORNER_LIBS) SDC=$(BUILD)/$(1)/views/$(1).views.sdc VIEW_CORNER=slow VIEWS_DIR=$(BUILD)/$(1)/views $$(PNR) flow/views.tcl,6_final)

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

.PHONY: views-$(1)
endef

# $(1) level, $(2) corner
define corner_view_rule
$(BUILD)/$(1)/views/$(1)_$(2).lib.stamp: FORCE $$($(1)_layout)/6_final.odb $(BUILD)/$(1)/views/$(1).views.sdc flow/views.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "" $$($(1)_layout)/6_final.odb $(BUILD)/$(1)/views/$(1).views.sdc flow/views.tcl flow/common.tcl flow/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $$(LAYOUT_INPUTS_$(1))

$(BUILD)/$(1)/views/$(1)_$(2).lib : $(BUILD)/$(1)/views/$(1)_$(2).lib.stamp
	$$(call layout_step,$(1),views_$(2),$$(CORNER_LIBS) SDC=$(BUILD)/$(1)/views/$(1).views.sdc VIEW_CORNER=$(2) VIEWS_DIR=$(BUILD)/$(1)/views $$(PNR) flow/views.tcl,6_final)
endef

EMPTY_CELLS := fake(ram|regfile)_.*

# HOLD CEILING AT THE TOP
# The routed top loses hold cells on the lane input paths where a path keeps more hold at the fast
# corner than its flat setup can spare (flow/hold_ceiling.tcl, settings in flow/sja_top_ceiling.tcl).
# The 900 ps grade runs the same stage after a clock trim, in rules of its own (flow/grade.mk).
ifeq ($(GRADE),)
TOP_CEILING_INPUTS := flow/common.tcl flow/sja_top.tcl flow/sja_top_ceiling.tcl $(CONSTRAINTS)/sja_top.func.sdc $(LAYOUT_INPUTS_sja_top)
TOP_CEILING = HOLD_CEILING_FROM=5_2_fix HOLD_CEILING_SETTINGS=flow/sja_top_ceiling.tcl

$(sja_top_layout)/5_4_ceiling.odb.stamp: FORCE $(sja_top_layout)/5_2_fix.odb flow/hold_ceiling.tcl $(TOP_CEILING_INPUTS)
	@flow/content_stamp.sh $@ "" $(sja_top_layout)/5_2_fix.odb flow/hold_ceiling.tcl $(TOP_CEILING_INPUTS)

$(sja_top_layout)/5_4_ceiling.odb: $(sja_top_layout)/5_4_ceiling.odb.stamp
	$(call layout_step,sja_top,5_4_ceiling_plan,$(CORNER_LIBS) $(TOP_CEILING) HOLD_CEILING_STEP=plan $(PNR) flow/hold_ceiling.tcl)
	@grep '^hold ceiling:' $(sja_top_layout)/logs/5_4_ceiling_plan.log
	$(call layout_step,sja_top,5_4_ceiling,$(CORNER_LIBS) $(TOP_CEILING) HOLD_CEILING_STEP=fix $(PNR) flow/hold_ceiling.tcl)
	@grep -E '^(hold ceiling|route|timing):' $(sja_top_layout)/logs/5_4_ceiling.log
	$(call layout_step,sja_top,5_4_ceiling_report_fast,$(CORNER_LIBS) $(TOP_CEILING) HOLD_CEILING_STEP=report \
	  HOLD_CEILING_CORNER=fast HOLD_CEILING_REPORT_STAGE=5_4_ceiling $(PNR) flow/hold_ceiling.tcl)
	@grep -h '^hold ceiling:' $(sja_top_layout)/logs/5_4_ceiling_report_fast.log
endif

$(foreach level,$(filter $(LAID_OUT),$(PARTITIONS)),$(eval $(call routing_rules,$(level))))
$(eval $(call routing_rules,sja_top,$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/layout/6_final.gds)))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,typical fast,$(eval $(call corner_view_rule,$(level),$(corner)))))

# BUMP FEED POINTS
# The top's IR analysis is fed at the bump array's pads. The list is committed with the
# sign-off configuration and written again from the routed top.
bumps: $(sja_top_layout)/6_final.def flow/bump_sources.py
	python3 flow/bump_sources.py --def $(sja_top_layout)/6_final.def -o signoff/sja_top.bumps.toml

.PHONY: bumps
