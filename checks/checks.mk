include tools/checks_tools.mk

CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 3_place
CHECK_TIMEOUT ?= 600

# SCAN SHIFT
# A netlist other than the level's at CHECK_STAGE is given by NETLIST=path. The top's run
# takes the partitions' netlists of the same stage, or the one given by NETLIST_<partition>
# (the section after the ECO: NETLIST_sja_section=build/eco/sja_section/layout/6_final.v).
# $(1) level, $(2) partitions that it holds
define scan_check
check-scan-$(1): $$(if $$(NETLIST),,$(foreach level,$(1) $(2),$(BUILD)/$(level)/layout/$$(CHECK_STAGE).odb))
	@rm -rf $(CHECKS)/scan-$(1)
	@mkdir -p $(CHECKS)/scan-$(1)
	@python3 checks/scan_chains.py prepare --level $(1) --platform $(PLATFORM_DIR) --out $(CHECKS)/scan-$(1) \
	  --netlist $$(or $$(NETLIST),$(BUILD)/$(1)/layout/$$(CHECK_STAGE).v) \
	  $(foreach level,$(2),--partition $(level)=$$(or $$(NETLIST_$(level)),$(BUILD)/$(level)/layout/$$(CHECK_STAGE).v)) \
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

checks: $(addprefix check-scan-,$(LEVELS)) check-reset-x check-figures check-flat-timing

.PHONY: check-reset-x check-figures checks

# FLAT TIMING
# The top with each partition instance by its own routed netlist and parasitics, in one session for
# every mode and corner. Until the top is routed, FLAT_TOP_STAGE names an earlier stage, whose
# netlist is timed without top parasitics. Another folder of constraints is given by FLAT_SDC_DIR,
# and other partition parasitics by FLAT_SPEFS (instance=file).
FLAT_OUT ?= $(CHECKS)/flat-timing
FLAT_TOP_STAGE ?= 6_final
FLAT_SDC_DIR ?= constraints
FLAT_TIMEOUT ?= 2400
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_MODES ?= func shift
FLAT_INSTANCES := u_section0=sja_section u_section1=sja_section u_section2=sja_section u_section3=sja_section \
  u_agg=sja_agg
FLAT_TOP_NETLIST := $(BUILD)/sja_top/layout/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF := $(if $(filter 6_final,$(FLAT_TOP_STAGE)),$(BUILD)/sja_top/layout/6_final.spef)
FLAT_PARTITION_NETLISTS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/layout/6_final.v)
FLAT_SPEFS ?= $(foreach pair,$(FLAT_INSTANCES),$(firstword $(subst =, ,$(pair)))=$(BUILD)/$(lastword $(subst =, ,$(pair)))/layout/6_final.spef)
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLISTS) \
  $(foreach pair,$(FLAT_SPEFS),$(lastword $(subst =, ,$(pair)))) $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS) \
  $(foreach mode,$(FLAT_MODES),$(foreach level,$(LEVELS),$(FLAT_SDC_DIR)/$(level).$(mode).sdc))
FLAT_LIBS_slow = $(SLOW_CELL_LIBS)
FLAT_LIBS_fast = $(FAST_CELL_LIBS)

# Two sessions run at once, each on half of THREADS. The layouts are not rebuilt from here, because
# routing takes far longer than the check. A missing input fails the target instead.
FLAT_THREADS = $(if $(filter 1,$(THREADS)),1,$(shell expr $(THREADS) / 2))

# $(1) mode, $(2) corner
define flat_session
( start=$$(date +%s); \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_OUT) FLAT_SDC_DIR=$(FLAT_SDC_DIR) THREADS=$(FLAT_THREADS) \
  CELL_LIBS="$(FLAT_LIBS_$(2))" MACRO_LIBS="$(MACRO_LIBS)" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF="$(FLAT_TOP_SPEF)" \
  PARTITION_NETLISTS="$(FLAT_PARTITION_NETLISTS)" INSTANCE_SPEFS="$(FLAT_SPEFS)" \
  timeout $(FLAT_TIMEOUT) $(STA) checks/flat_timing.tcl > $(FLAT_OUT)/$(1).$(2).log 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(FLAT_OUT)/$(1).$(2).status )
endef

check-flat-timing:
	@rm -rf $(FLAT_OUT)
	@mkdir -p $(FLAT_OUT)
	@for file in $(FLAT_INPUTS); do test -s $$file || { echo "flat timing: missing $$file"; exit 1; }; done
	@md5sum $(FLAT_INPUTS) > $(FLAT_OUT)/inputs.md5
	@echo "flat timing of sja_top, top at $(FLAT_TOP_STAGE), reports in $(FLAT_OUT)"
	@$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),slow) & $(call flat_session,$(mode),fast) & wait;)
	@python3 checks/flat_timing.py --out $(FLAT_OUT) --sdc-dir $(FLAT_SDC_DIR) --modes $(FLAT_MODES) \
	  --unannotated-limit $(FLAT_UNANNOTATED_LIMIT)

.PHONY: check-flat-timing
include checks/clock_groups.mk
