include tools/checks_tools.mk

CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 3_place
CHECK_TIMEOUT ?= 600

# SCAN SHIFT
# A netlist other than the level's at CHECK_STAGE is given by NETLIST=path. The top's run
# takes the partitions' netlists of the same stage.
# $(1) level, $(2) partitions that it holds
define scan_check
check-scan-$(1): $$(if $$(NETLIST),,$(foreach level,$(1) $(2),$(BUILD)/$(level)/layout/$$(CHECK_STAGE).odb))
	@rm -rf $(CHECKS)/scan-$(1)
	@mkdir -p $(CHECKS)/scan-$(1)
	@python3 checks/scan_chains.py prepare --level $(1) --platform $(PLATFORM_DIR) --out $(CHECKS)/scan-$(1) \
	  --netlist $$(or $$(NETLIST),$(BUILD)/$(1)/layout/$$(CHECK_STAGE).v) \
	  $(foreach level,$(2),--partition $(level)=$(BUILD)/$(level)/layout/$$(CHECK_STAGE).v) \
	  > $(CHECKS)/scan-$(1)/trace.log 2>&1 || { tail -n 5 $(CHECKS)/scan-$(1)/trace.log; exit 1; }
	@timeout $(CHECK_TIMEOUT) $$(call gate_simulation,$(CHECKS)/scan-$(1)/files.f,scan_shift_tb) \
	  > $(CHECKS)/scan-$(1)/simulation.log 2>&1; echo $$$$? > $(CHECKS)/scan-$(1)/simulation.status
	@python3 checks/scan_chains.py judge --level $(1) --out $(CHECKS)/scan-$(1)

.PHONY: check-scan-$(1)
endef
$(eval $(call scan_check,sja_section))
$(eval $(call scan_check,sja_agg))
$(eval $(call scan_check,sja_top,$(PARTITIONS)))

# FOUR-STATE RESET
# Another copy of the RTL is given by RESET_RTL=folder.
RESET_RTL ?= rtl

check-reset-x:
	@rm -rf $(CHECKS)/reset-x
	@mkdir -p $(CHECKS)/reset-x
	@python3 checks/reset_x.py prepare --rtl $(RESET_RTL) --platform $(PLATFORM_DIR) --out $(CHECKS)/reset-x \
	  > $(CHECKS)/reset-x/prepare.log 2>&1 || { tail -n 5 $(CHECKS)/reset-x/prepare.log; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(call rtl_simulation,$(CHECKS)/reset-x/files.f,reset_x_tb) \
	  > $(CHECKS)/reset-x/simulation.log 2>&1; echo $$? > $(CHECKS)/reset-x/simulation.status
	@python3 checks/reset_x.py judge --out $(CHECKS)/reset-x

# FLOORPLAN FIGURES
check-figures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/layout/$(CHECK_STAGE).odb)
	@python3 checks/floorplan_figures.py --build $(BUILD) --stage $(CHECK_STAGE) --platform $(PLATFORM_DIR) \
	  --slvt-limit $(SLVT_LIMIT)

checks: $(addprefix check-scan-,$(LEVELS)) check-reset-x check-figures

.PHONY: check-reset-x check-figures checks
