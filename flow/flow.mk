ABSTRACT_STAGE ?= 3_place

# Each step runs in a session of its own and logs to the level's logs/ folder. The log's
# tail is printed when the step fails.
define layout_step
	@mkdir -p $(BUILD)/$(1)/layout/logs
	@echo "$(2) of $(1), log in $(BUILD)/$(1)/layout/logs/$(2).log"
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(BUILD)/$(1)/layout \
	NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc STAGE=$(4) CELL_LIBS="$(SLOW_CELL_LIBS)" \
	$(3) > $(BUILD)/$(1)/layout/logs/$(2).log 2>&1 \
	|| (tail -30 $(BUILD)/$(1)/layout/logs/$(2).log; exit 1)
endef

define layout_rules
$(1)_layout := $(BUILD)/$(1)/layout

$$($(1)_layout)/2_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v constraints/$(1).func.sdc \
    flow/common.tcl flow/$(1).tcl flow/scan.tcl flow/floorplan.tcl $(wildcard flow/*_$(2).tcl) $(3)
	$$(call layout_step,$(1),2_floorplan,$$(PNR) flow/floorplan.tcl)

$$($(1)_layout)/3_1_global.odb: $$($(1)_layout)/2_floorplan.odb flow/place_global.tcl
	$$(call layout_step,$(1),3_1_global,$$(PNR) flow/place_global.tcl)

$$($(1)_layout)/3_place.odb: $$($(1)_layout)/3_1_global.odb flow/place_detail.tcl
	$$(call layout_step,$(1),3_place,$$(PNR) flow/place_detail.tcl)

$$($(1)_layout)/3_place.timed: $$($(1)_layout)/3_place.odb flow/timing.tcl
	$$(call layout_step,$(1),3_place_timing,$$(PNR) flow/timing.tcl,3_place)
	@grep '^timing:' $$($(1)_layout)/logs/3_place_timing.log
	@touch $$@

$$($(1)_layout)/reports/3_place.png: $$($(1)_layout)/3_place.odb flow/picture.tcl
	$$(call layout_step,$(1),3_place_picture,QT_QPA_PLATFORM=offscreen $$(OPENROAD) flow/picture.tcl,3_place)

floorplan-$(1): $$($(1)_layout)/2_floorplan.odb
place-$(1): $$($(1)_layout)/3_place.odb $$($(1)_layout)/3_place.timed
picture-$(1): $$($(1)_layout)/reports/3_place.png

check-floorplan-$(1): $$($(1)_layout)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/check_floorplan.py --level $(1) --def $$($(1)_layout)/3_place.def $(4)

.PHONY: floorplan-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
endef

# Views of a placed partition for the top, from the stage that ABSTRACT_STAGE names.
define abstract_rules
$(BUILD)/$(1)/layout/abstract/$(1).lef $(BUILD)/$(1)/layout/abstract/$(1).lib &: \
    $(BUILD)/$(1)/layout/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$$(call layout_step,$(1),abstract,$$(PNR) flow/abstract.tcl,$(ABSTRACT_STAGE))

abstract-$(1): $(BUILD)/$(1)/layout/abstract/$(1).lef

.PHONY: abstract-$(1)
endef

PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(addprefix $(BUILD)/$(level)/layout/abstract/$(level),.lef .lib))

$(foreach level,$(PARTITIONS),$(eval $(call layout_rules,$(level),partition)))
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))
$(eval $(call layout_rules,sja_top,top,$(PARTITION_VIEWS),$(addprefix --lef ,$(filter %.lef,$(PARTITION_VIEWS)))))
