# ECO
# The late change is a set of patches in eco/, applied to a copy of the RTL, testbench and
# design files under $(ECO_DIR). The frozen sources stay as they are, so the frozen design still
# builds. The change is then taken into the routed section partition: the patched RTL is
# synthesized, the next-state logic of the changed registers is brought into the frozen
# database, and the partition is finished, streamed and characterized again. The top keeps its
# own layout and takes the new section views and GDS in all four places.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_REGISTERS := *u_arbiter.grant_pointer*
ECO_LAYOUT := $(ECO_DIR)/sja_section/layout
ECO_VIEWS := $(ECO_DIR)/sja_section/views
ECO_SYNTH := $(ECO_DIR)/sja_section/synth
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.f designs/*.json))
ECO_RTL_sja_section := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_sja_section))
FROZEN_SECTION := $(sja_section_layout)

# $(call eco_stamp,TARGET,INPUTS,SETTINGS): TARGET is made again when an input's content moves.
define eco_stamp
$(1).stamp: FORCE $(2)
	@mkdir -p $$(@D)
	@flow/content_stamp.sh $$@ "$(3)" $(2)
endef

# PATCHED SOURCES
# Paths in the copied design files are moved to the copy.
$(ECO_DIR)/sources.stamp: FORCE
	@mkdir -p $(@D)
	@flow/content_stamp.sh $@ "" $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO_DIR)/sources: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/designs
	mkdir -p $(ECO_DIR)
	cp -r rtl tb designs $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(ECO_DIR)/rtl/#g' -e 's#"tb/#"$(ECO_DIR)/tb/#g' $(ECO_DIR)/designs/*.json
	touch $@

$(ECO_RTL_sja_section): $(ECO_DIR)/sources
	@test -f $@

# SYNTHESIS OF THE PATCHED SECTION
ECO_SYNTH_INPUTS := $(ECO_DIR)/sources tools/synth.tcl constraints/sja_section.func.sdc
$(eval $(call eco_stamp,$(ECO_SYNTH)/sja_section.v,$(ECO_SYNTH_INPUTS) $(ECO_RTL_sja_section),$(SYNTH_SETTINGS)))
$(ECO_SYNTH)/sja_section.v: $(ECO_SYNTH)/sja_section.v.stamp
	@mkdir -p $(@D)
	@echo "synthesis of the patched sja_section, log in $(@D)/synth.log"
	@$(call synthesize,sja_section,constraints/sja_section.func.sdc,,,$(@D),$(ECO_RTL_sja_section)) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h . $(@D)/sja_section.summary.txt

# $(1) step name, $(2) netlist, $(3) command
define eco_step
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "$(1) of the sja_section ECO, log in $(ECO_LAYOUT)/logs/$(1).log"
	@LEVEL=sja_section PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO_LAYOUT) NETLIST=$(2) \
	  SDC=constraints/sja_section.func.sdc CELL_LIBS="$(SLOW_CELL_LIBS)" $(CORNER_LIBS) FROZEN_DIR=$(FROZEN_SECTION) \
	  ECO_CONE=$(ECO_LAYOUT)/cone.tcl ECO_REGISTERS='$(ECO_REGISTERS)' $(3) > $(ECO_LAYOUT)/logs/$(1).log 2>&1 \
	  || (tail -30 $(ECO_LAYOUT)/logs/$(1).log; exit 1)
endef

# CONE OF THE CHANGED REGISTERS
$(eval $(call eco_stamp,$(ECO_LAYOUT)/cone.tcl,$(ECO_SYNTH)/sja_section.v flow/eco_cone.tcl flow/common.tcl flow/sja_section.tcl,$(ECO_REGISTERS)))
$(ECO_LAYOUT)/cone.tcl: $(ECO_LAYOUT)/cone.tcl.stamp
	$(call eco_step,eco_cone,$(ECO_SYNTH)/sja_section.v,$(PNR) flow/eco_cone.tcl)
	@grep '^eco cone:' $(ECO_LAYOUT)/logs/eco_cone.log

# ECO ON THE ROUTED PARTITION
ECO_INPUTS := $(ECO_LAYOUT)/cone.tcl $(FROZEN_SECTION)/6_final.odb $(FROZEN_SECTION)/6_final.spef flow/eco.tcl \
  flow/common.tcl flow/sja_section.tcl constraints/sja_section.func.sdc
$(eval $(call eco_stamp,$(ECO_LAYOUT)/5_2_fix.odb,$(ECO_INPUTS)))
$(ECO_LAYOUT)/5_2_fix.odb: $(ECO_LAYOUT)/5_2_fix.odb.stamp
	$(call eco_step,eco,$(FROZEN_SECTION)/6_final.v,$(PNR) flow/eco.tcl)
	@grep -E '^(timing|route|eco):' $(ECO_LAYOUT)/logs/eco.log

$(eval $(call eco_stamp,$(ECO_LAYOUT)/6_final.odb,$(ECO_LAYOUT)/5_2_fix.odb flow/finish.tcl flow/common.tcl))
$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef &: \
  $(ECO_LAYOUT)/6_final.odb.stamp
	$(call eco_step,6_final,$(FROZEN_SECTION)/6_final.v,FINISH_FROM=5_2_fix $(PNR) flow/finish.tcl)
	@grep -E '^(timing|final):' $(ECO_LAYOUT)/logs/6_final.log

$(eval $(call eco_stamp,$(ECO_LAYOUT)/6_final.gds,$(ECO_LAYOUT)/6_final.def flow/gds.py))
$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.gds.stamp
	@echo "6_final_gds of the sja_section ECO, log in $(ECO_LAYOUT)/logs/6_final_gds.log"
	@$(PYTHON_EXE) flow/gds.py --top sja_section --def $(ECO_LAYOUT)/6_final.def --tech $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS) --gds $(CELL_GDS) --empty '$(EMPTY_CELLS)' -o $@ \
	  > $(ECO_LAYOUT)/logs/6_final_gds.log 2>&1 || (tail -30 $(ECO_LAYOUT)/logs/6_final_gds.log; exit 1)

$(eval $(call eco_stamp,$(ECO_LAYOUT)/reports/6_final.png,$(ECO_LAYOUT)/6_final.def flow/picture.tcl,eco_*))
$(ECO_LAYOUT)/reports/6_final.png: $(ECO_LAYOUT)/reports/6_final.png.stamp
	$(call eco_step,6_final_picture,$(FROZEN_SECTION)/6_final.v,STAGE=6_final PICTURE_HIGHLIGHT='eco_*' QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

# VIEWS OF THE ECO SECTION
# Each corner in a session of its own, from the same constraints as the frozen views.
define eco_view_rule
$$(eval $$(call eco_stamp,$(ECO_VIEWS)/sja_section_$(1).lib,$(ECO_LAYOUT)/6_final.odb $(BUILD)/sja_section/views/sja_section.views.sdc flow/views.tcl))
$(ECO_VIEWS)/sja_section_$(1).lib $(if $(filter slow,$(1)),$(ECO_VIEWS)/sja_section.lef) &: $(ECO_VIEWS)/sja_section_$(1).lib.stamp
	$$(call eco_step,views_$(1),$(FROZEN_SECTION)/6_final.v,SDC=$(BUILD)/sja_section/views/sja_section.views.sdc \
	  VIEW_CORNER=$(1) VIEWS_DIR=$(ECO_VIEWS) $$(PNR) flow/views.tcl)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_rule,$(corner))))

# TOP WITH THE ECO SECTION
# The top's own layout is kept; its GDS is merged again with the new section GDS.
ECO_TOP := $(ECO_DIR)/sja_top
ECO_PARTITION_LEFS := $(ECO_VIEWS)/sja_section.lef $(BUILD)/sja_agg/views/sja_agg.lef

$(eval $(call eco_stamp,$(ECO_TOP)/6_final.gds,$(sja_top_layout)/6_final.def $(ECO_LAYOUT)/6_final.gds $(BUILD)/sja_agg/layout/6_final.gds $(ECO_VIEWS)/sja_section.lef flow/gds.py))
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.gds.stamp
	@mkdir -p $(@D)
	@echo "6_final_gds of sja_top with the ECO section, log in $(@D)/6_final_gds.log"
	@$(PYTHON_EXE) flow/gds.py --top sja_top --def $(sja_top_layout)/6_final.def --tech $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --blocks $(ECO_LAYOUT)/6_final.gds $(BUILD)/sja_agg/layout/6_final.gds --lef $(ECO_PARTITION_LEFS) \
	  --empty '$(EMPTY_CELLS)' -o $@ > $(@D)/6_final_gds.log 2>&1 || (tail -30 $(@D)/6_final_gds.log; exit 1)

# STARVATION BEFORE AND AFTER
# The starvation run on the frozen RTL and frozen section netlist must fail, and on the patched
# RTL and the ECO's final netlist must pass.
STARVATION_OUT := $(BUILD)/checks/starvation
STARVATION_RUNS := frozen-rtl frozen-netlist eco-rtl eco-netlist

eco-starvation: $(ECO_DIR)/sources $(FROZEN_SECTION)/6_final.v $(ECO_LAYOUT)/6_final.v
	@rm -rf $(STARVATION_OUT)
	@python3 checks/starvation.py prepare --out $(STARVATION_OUT) --platform $(PLATFORM_DIR) \
	  --variant frozen-rtl:rtl:tb --variant frozen-netlist:rtl:tb:$(FROZEN_SECTION)/6_final.v \
	  --variant eco-rtl:$(ECO_DIR)/rtl:$(ECO_DIR)/tb --variant eco-netlist:$(ECO_DIR)/rtl:$(ECO_DIR)/tb:$(ECO_LAYOUT)/6_final.v
	@for run in $(STARVATION_RUNS); do \
	  timeout $(CHECK_TIMEOUT) $(call bench_simulation,$(STARVATION_OUT)/$$run.f,+test=starvation) \
	    > $(STARVATION_OUT)/$$run.log 2>&1; \
	done; true
	@python3 checks/starvation.py judge --out $(STARVATION_OUT) --expect frozen-rtl=fail --expect frozen-netlist=fail \
	  --expect eco-rtl=pass --expect eco-netlist=pass

# FLAT TIMING AFTER THE ECO
# The top's own netlist and wires with the ECO section's netlist and parasitics in all four places.
ECO_FLAT_SPEFS := $(foreach index,0 1 2 3,u_section$(index)=$(ECO_LAYOUT)/6_final.spef) u_agg=$(BUILD)/sja_agg/layout/6_final.spef

eco-flat-timing: $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef
	@$(MAKE) --no-print-directory check-flat-timing FLAT_OUT=$(BUILD)/checks/flat-timing-eco \
	  FLAT_PARTITION_NETLISTS="$(ECO_LAYOUT)/6_final.v $(BUILD)/sja_agg/layout/6_final.v" FLAT_SPEFS="$(ECO_FLAT_SPEFS)"

# TOP VIEWS AFTER THE ECO
# The top's own layout with the ECO section's views, each corner in a session of its own.
ECO_TOP_VIEWS := $(ECO_TOP)/views

define eco_top_view_rule
$$(eval $$(call eco_stamp,$(ECO_TOP_VIEWS)/sja_top_$(1).lib,$(sja_top_layout)/6_final.odb $(BUILD)/sja_top/views/sja_top.views.sdc $(ECO_VIEWS)/sja_section.lef $(ECO_VIEWS)/sja_section_$(1).lib flow/views.tcl flow/sja_top.tcl))
$(ECO_TOP_VIEWS)/sja_top_$(1).lib $(if $(filter slow,$(1)),$(ECO_TOP_VIEWS)/sja_top.lef) &: $(ECO_TOP_VIEWS)/sja_top_$(1).lib.stamp
	@mkdir -p $(ECO_TOP_VIEWS)/logs
	@echo "views_$(1) of sja_top with the ECO section, log in $(ECO_TOP_VIEWS)/logs/views_$(1).log"
	@LEVEL=sja_top PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(sja_top_layout) NETLIST=$(sja_top_layout)/6_final.v \
	  SDC=$(BUILD)/sja_top/views/sja_top.views.sdc CELL_LIBS="$(SLOW_CELL_LIBS)" $(CORNER_LIBS) SECTION_VIEWS=$(ECO_VIEWS) \
	  VIEW_CORNER=$(1) VIEWS_DIR=$(ECO_TOP_VIEWS) $(PNR) flow/views.tcl > $(ECO_TOP_VIEWS)/logs/views_$(1).log 2>&1 \
	  || (tail -30 $(ECO_TOP_VIEWS)/logs/views_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_top_view_rule,$(corner))))

eco-sources: $(ECO_DIR)/sources
eco-synth: $(ECO_SYNTH)/sja_section.v
# Scan shift through every chain with the ECO section: the section alone, and the top with
# the ECO section in all four places.
eco-scan: $(ECO_LAYOUT)/6_final.v
	@$(MAKE) --no-print-directory check-scan-sja_section CHECK_STAGE=6_final NETLIST=$(ECO_LAYOUT)/6_final.v
	@$(MAKE) --no-print-directory check-scan-sja_top CHECK_STAGE=6_final NETLIST_sja_section=$(ECO_LAYOUT)/6_final.v

eco-section: $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/reports/6_final.png \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/sja_section_$(corner).lib) $(BUILD)/sja_section/views/sja_section.lef
	@cmp $(BUILD)/sja_section/views/sja_section.lef $(ECO_VIEWS)/sja_section.lef \
	  && echo "eco: the section's abstract after the ECO equals the frozen one (outline, pins and obstructions)"
eco-top: $(ECO_TOP)/6_final.gds
eco: eco-section eco-top $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_VIEWS)/sja_top_$(corner).lib)

.PHONY: eco eco-sources eco-synth eco-section eco-top eco-starvation eco-flat-timing eco-scan
