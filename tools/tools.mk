THREADS ?= 4

# TOOLS
SYNTH := gatesyn
# Every layout stage reads the router's own settings after the design is loaded. A speed grade
# (GRADE) has a file of its own, which reads the common one.
PNR_SETTINGS := tools/pnr_settings$(if $(GRADE),_$(GRADE)).tcl
PNR := PNR_SETTINGS=$(PNR_SETTINGS) laypnr -exit -no_init -threads $(THREADS)
SIM := poppy
EQCHECK := eqcheck
EQCHECK_WALL ?= 3600
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STA := sta -exit -no_init

# The version joins the synthesis settings, so a new release redoes synthesis.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# SYNTHESIS
# $(call synthesize,LEVEL,SDC,BLACK BOXES,BOX VIEWS[,OUTPUT FOLDER,RTL FILES])
synthesize = $(SYNTH) tools/synth.tcl level $(1) out $(or $(5),$(BUILD)/$(1)/synth) \
  sdc $(2) sdc_dir $(SDC_HELPER_DIR) threads $(THREADS) slvt_limit $(SLVT_LIMIT) \
  files "$(or $(6),$(RTL_$(1)))" cell_libs "$(SLOW_CELL_LIBS)" macro_libs "$(MACRO_LIBS)" lefs "$(SYNTH_LEFS)" \
  wire_rc $(WIRE_RC) boxes "$(3)" box_libs "$(4)"

# $(call port_list,LEVEL,JSON)
port_list = $(SYNTH) ports --top $(1) -o $(2) $(RTL_$(1))

# EQUIVALENCE
# $(call equivalence,LEVEL,NETLIST,STAGES,BLACK BOXES,BOX VIEWS,CLOCKS)
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the job
# runs in the resolved folder with its inputs in in/.
define equivalence
rm -rf $(BUILD)/$(1)/eqcheck
mkdir -p $(BUILD)/$(1)/eqcheck/in
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(5)) $(addprefix --blackbox ,$(4)) \
  --remove-port scan_out --findings $(BUILD)/$(1)/eqcheck/in/ref.findings \
  -o $(BUILD)/$(1)/eqcheck/in/ref.v $(RTL_$(1)) > $(BUILD)/$(1)/eqcheck/ref.log 2>&1 \
  || { cat $(BUILD)/$(1)/eqcheck/ref.log; exit 1; }
python3 tools/eqcheck_job.py --top $(1) --netlist $(2) --stages $(3) --work $(BUILD)/$(1)/eqcheck \
  $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(5)) $(addprefix --clock ,$(6)) \
  --remove-output scan_out --constant scan_en=0 $(addprefix --reset ,$(RESETS_$(1))) \
  --findings $(BUILD)/$(1)/eqcheck/in/ref.findings --wall $(EQCHECK_WALL) --threads $(THREADS)
cd $$(realpath $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml
endef

# TESTBENCH
# $(call bench_run,TEST): one run of the top-level testbench in the simulator, four-state.
bench_run = $(SIM) sim -f tb/sja_tb.f -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  --top sja_tb --timescale 1ns/1ps +test=$(1) +period_ns=1.0

# $(call ring_frame_run,SEED): one run of the second bench, ring frames around ring resets, four-state.
ring_frame_run = $(SIM) sim -f tests/sja_ring_frame_tb.f -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  --top sja_ring_frame_tb --timescale 1ns/1ps +seed=$(1) +period_ns=1.0
