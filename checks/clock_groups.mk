# CLOCK GROUPS
# Where the lane register groups of the grade's routed top are clocked, against the top's mean
# register arrival as sign-off takes it, with the partitions by their timing views. One session
# runs for each corner, both at once. The slow corner's group means over the lanes are judged
# against CLOCK_GROUPS_TARGETS (group=ps) within CLOCK_GROUPS_BAR ps. Another layout is given by
# CLOCK_GROUPS_BUILD, or file by file.
CLOCK_GROUPS_BUILD ?= $(if $(filter g900,$(GRADE)),$(BUILD),$(G900))
CLOCK_GROUPS_OUT ?= $(CLOCK_GROUPS_BUILD)/checks/clock-groups
CLOCK_GROUPS_NETLIST ?= $(CLOCK_GROUPS_BUILD)/sja_top/layout/6_final.v
CLOCK_GROUPS_SPEF ?= $(CLOCK_GROUPS_BUILD)/sja_top/layout/6_final.spef
CLOCK_GROUPS_SDC ?= constraints/g900/sja_top.func.sdc
CLOCK_GROUPS_TARGETS ?= entries=-9 payload=-21 valid=-21 write_pointer=2
CLOCK_GROUPS_BAR ?= 2
CLOCK_GROUPS_TIMEOUT ?= 900
CLOCK_GROUPS_LIBS_slow = $(SLOW_CELL_LIBS)
CLOCK_GROUPS_LIBS_fast = $(FAST_CELL_LIBS)
CLOCK_GROUPS_VIEWS_slow = $(foreach level,$(PARTITIONS),$(CLOCK_GROUPS_BUILD)/$(level)/views/$(level)_slow.lib)
CLOCK_GROUPS_VIEWS_fast = $(foreach level,$(PARTITIONS),$(CLOCK_GROUPS_BUILD)/$(level)/views/$(level)_fast.lib)
CLOCK_GROUPS_INPUTS = $(CLOCK_GROUPS_NETLIST) $(CLOCK_GROUPS_SPEF) $(CLOCK_GROUPS_SDC) $(SDC_HELPER_DIR)/sdc.tcl \
  $(CLOCK_GROUPS_LIBS_slow) $(CLOCK_GROUPS_LIBS_fast) $(CLOCK_GROUPS_VIEWS_slow) $(CLOCK_GROUPS_VIEWS_fast) $(MACRO_LIBS)
CLOCK_GROUPS_THREADS = $(if $(filter 1,$(THREADS)),1,$(shell expr $(THREADS) / 2))

# $(1) corner
define clock_groups_session
( start=$$(date +%s); \
  GROUPS_CORNER=$(1) GROUPS_OUT=$(CLOCK_GROUPS_OUT) THREADS=$(CLOCK_GROUPS_THREADS) \
  CELL_LIBS="$(CLOCK_GROUPS_LIBS_$(1))" MACRO_LIBS="$(MACRO_LIBS) $(CLOCK_GROUPS_VIEWS_$(1))" \
  TOP_NETLIST=$(CLOCK_GROUPS_NETLIST) TOP_SPEF=$(CLOCK_GROUPS_SPEF) TOP_SDC=$(CLOCK_GROUPS_SDC) \
  timeout $(CLOCK_GROUPS_TIMEOUT) $(STA) checks/clock_groups.tcl > $(CLOCK_GROUPS_OUT)/$(1).log 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(CLOCK_GROUPS_OUT)/$(1).status )
endef

check-clock-groups:
	@rm -rf $(CLOCK_GROUPS_OUT)
	@mkdir -p $(CLOCK_GROUPS_OUT)
	@for file in $(CLOCK_GROUPS_INPUTS); do test -s $$file || { echo "clock groups: missing $$file"; exit 1; }; done
	@echo "clock groups of sja_top, reports in $(CLOCK_GROUPS_OUT)"
	@$(call clock_groups_session,slow) & $(call clock_groups_session,fast) & wait
	@python3 checks/clock_groups.py --out $(CLOCK_GROUPS_OUT) $(addprefix --target ,$(CLOCK_GROUPS_TARGETS)) \
	  --bar $(CLOCK_GROUPS_BAR)

.PHONY: check-clock-groups

# LANE PATHS
# A report without a bar: the worst setup at SS and hold at FF of the lane ports' paths and of
# the paths that the lane register groups launch, and where the entry gates are clocked, on the
# same inputs as the clock groups.
LANE_PATHS_OUT ?= $(CLOCK_GROUPS_BUILD)/checks/lane-paths

# $(1) corner
define lane_paths_session
  PATHS_CORNER=$(1) THREADS=$(CLOCK_GROUPS_THREADS) \
  CELL_LIBS="$(CLOCK_GROUPS_LIBS_$(1))" MACRO_LIBS="$(MACRO_LIBS) $(CLOCK_GROUPS_VIEWS_$(1))" \
  TOP_NETLIST=$(CLOCK_GROUPS_NETLIST) TOP_SPEF=$(CLOCK_GROUPS_SPEF) TOP_SDC=$(CLOCK_GROUPS_SDC) \
  timeout $(CLOCK_GROUPS_TIMEOUT) $(STA) checks/lane_paths.tcl > $(LANE_PATHS_OUT)/$(1).log 2>&1
endef

report-lane-paths:
	@rm -rf $(LANE_PATHS_OUT)
	@mkdir -p $(LANE_PATHS_OUT)
	@for file in $(CLOCK_GROUPS_INPUTS); do test -s $$file || { echo "lane paths: missing $$file"; exit 1; }; done
	@status=0; { $(call lane_paths_session,slow) || status=1; } & { $(call lane_paths_session,fast) || status=1; } & wait; \
	  grep -h -E '^(slow|fast) ' $(LANE_PATHS_OUT)/slow.log $(LANE_PATHS_OUT)/fast.log | tee $(LANE_PATHS_OUT)/report.txt; \
	  test $$(grep -c . $(LANE_PATHS_OUT)/report.txt) -eq 18 || { echo "lane paths: a session failed, see $(LANE_PATHS_OUT)"; exit 1; }

.PHONY: report-lane-paths

