# HAND-OFF
# What chip integration takes: each level's GDS, LEF, Liberty of every corner, final netlist,
# SPEF and the constraints of each mode, with the flat timing reports. The section is the one
# after the ECO, and the top carries it. The 900 ps grade's set follows in g900/. MANIFEST.txt
# names the commit and each file's source.
HANDOFF := $(BUILD)/handoff
handoff_views = $(foreach corner,$(VIEW_CORNERS),$(1):Liberty-$(corner):$(2)/$(1)_$(corner).lib) $(1):LEF:$(2)/$(1).lef
handoff_modes = $(foreach mode,func shift,$(1):SDC-$(mode):constraints/$(1).$(mode).sdc)
HANDOFF_ITEMS = \
  sja_section:GDS:$(ECO_LAYOUT)/6_final.gds sja_section:netlist:$(ECO_LAYOUT)/6_final.v \
  sja_section:SPEF:$(ECO_LAYOUT)/6_final.spef $(call handoff_views,sja_section,$(ECO_VIEWS)) \
  sja_section:SDC-views:$(BUILD)/sja_section/views/sja_section.views.sdc $(call handoff_modes,sja_section) \
  sja_agg:GDS:$(BUILD)/sja_agg/layout/6_final.gds sja_agg:netlist:$(BUILD)/sja_agg/layout/6_final.v \
  sja_agg:SPEF:$(BUILD)/sja_agg/layout/6_final.spef $(call handoff_views,sja_agg,$(BUILD)/sja_agg/views) \
  sja_agg:SDC-views:$(BUILD)/sja_agg/views/sja_agg.views.sdc $(call handoff_modes,sja_agg) \
  sja_top:GDS:$(ECO_TOP)/6_final.gds sja_top:netlist:$(sja_top_layout)/6_final.v \
  sja_top:SPEF:$(sja_top_layout)/6_final.spef $(call handoff_views,sja_top,$(ECO_TOP_VIEWS)) $(call handoff_modes,sja_top) \
  flat:flat-timing:$(BUILD)/checks/flat-timing/summary.txt flat:flat-timing-eco:$(BUILD)/checks/flat-timing-eco/summary.txt \
  $(foreach mode,func shift,$(foreach corner,slow fast,\
    flat:flat-timing:$(BUILD)/checks/flat-timing/$(mode).$(corner).paths.rpt \
    flat:flat-timing-eco:$(BUILD)/checks/flat-timing-eco/$(mode).$(corner).paths.rpt))

# The 900 ps grade's set, in g900/: the same kinds of file for each level of the grade, from
# the grade's build, with the SDC of each mode that the grade was signed off with (the func
# SDC from constraints/g900, the shift SDC release 1.0's) and the grade's flat timing reports.
handoff_g900_modes = $(1):SDC-func:constraints/g900/$(2).func.sdc $(1):SDC-shift:constraints/$(2).shift.sdc
HANDOFF_G900_ITEMS = \
  $(foreach level,$(LEVELS),g900/$(level):GDS:$(G900)/$(level)/layout/6_final.gds \
    g900/$(level):netlist:$(G900)/$(level)/layout/6_final.v g900/$(level):SPEF:$(G900)/$(level)/layout/6_final.spef \
    $(foreach corner,$(VIEW_CORNERS),g900/$(level):Liberty-$(corner):$(G900)/$(level)/views/$(level)_$(corner).lib) \
    g900/$(level):LEF:$(G900)/$(level)/views/$(level).lef \
    g900/$(level):SDC-views:$(G900)/$(level)/views/$(level).views.sdc $(call handoff_g900_modes,g900/$(level),$(level))) \
  $(foreach mode,func shift,g900/flat:flat-timing-$(mode):$(G900)/checks/flat-timing-$(mode)/summary.txt \
    $(foreach corner,slow fast,g900/flat:flat-timing-$(mode):$(G900)/checks/flat-timing-$(mode)/$(mode).$(corner).paths.rpt))

handoff: eco-section eco-top $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP_VIEWS)/sja_top_$(corner).lib) \
  gds-sja_agg views-sja_agg g900-layout
	@python3 flow/handoff.py --out $(HANDOFF) $(addprefix --item ,$(HANDOFF_ITEMS) $(HANDOFF_G900_ITEMS))

.PHONY: handoff
