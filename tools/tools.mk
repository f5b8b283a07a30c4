# Tool command lines, included by the top-level Makefile

LAYPNR := /usr/local/bin/laypnr
THREADS := 4

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEMORIES := fakeram_256x128 fakeregfile_128x64 fakeram7_256x32
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
FAST_LIBS := $(foreach vt,RVT LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
	$(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

# RTL lint
LINT_RTL = gatesyn lint --rules chip --top $(TOP) $(addprefix --ours ,$(MODEL_FILES)) $(RTL_FILES)

# Simulation, one run of the testbench: $(call SIMULATE,LOG,PLUSARGS)
SIMULATE = poppy sim --threads $(THREADS) --seed 1 --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) $(2) +period_ns=$(PERIOD_NS) < /dev/null > $(1) 2>&1

# Synthesis
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_SDC) $(TOP) $(RTL_FILES)

# An ECO's gate module: $(call SYNTHESIZE_ECO,NETLIST,SDC,TOP,FILES,LOG)
SYNTHESIZE_ECO = gatesyn tools/synth_eco.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

# A metal-only fix's gate module on the spare cells' masters: $(call SYNTHESIZE_SPARES,NETLIST,SDC,TOP,FILES,LOG)
SYNTHESIZE_SPARES = gatesyn tools/synth_spares.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

# Layout flow, one stage at a time
LAYOUT_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
	NUM_CORES=$(THREADS)

# Views of a saved stage: $(call WRITE_VIEWS,STAGE)
WRITE_VIEWS = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def VERILOG_FILE=$(RESULTS)/$(1).v \
	$(LAYPNR) -exit -no_splash scripts/write_views.tcl > $(LOGS)/$(1)_views.log 2>&1

# Flow checks on a placed stage: $(call CHECK_CONSTRAINTS,STAGE,SDC,LOG) and $(call CHECK_FLOORPLAN,STAGE)
CHECK_CONSTRAINTS = ODB_FILE=$(RESULTS)/$(1).odb SDC_FILE=$(2) LIB_FILES="$(SLOW_LIBS)" \
	$(LAYPNR) -exit -no_splash scripts/check_constraints.tcl > $(3) 2>&1
CHECK_FLOORPLAN = ODB_FILE=$(RESULTS)/$(1).odb REPORT_DIR=$(CHECK_DIR) \
	$(LAYPNR) -exit -no_splash scripts/check_placed.tcl > $(CHECK_DIR)/floorplan.log 2>&1

# Each check fails on the messages that show its fault in the reports above.
# In shift the timer passes no clock through a clock gate whose test enable is held at 1, so the registers
# behind the gates are untimed there, and we hold only the func and flow reports to open endpoints.
UNMATCHED_NAMES = grep -H -E 'STA-[0-9]+\].*(not found|does nothing)' $(CHECK_DIR)/*.sdc.log
OPEN_ENDPOINTS = grep -H -E '^Warning: There are [0-9]+ ' $(CHECK_DIR)/func.sdc.log $(CHECK_DIR)/flow.sdc.log
ILLEGAL_MACROS = grep -H 'illegal' $(CHECK_DIR)/macros.rpt
OPEN_SUPPLIES = grep -H 'unconnected' $(CHECK_DIR)/supplies.rpt
FLOW_ERRORS = grep -H -E '^\[ERROR|^Error' $(CHECK_DIR)/*.log

# Equivalence of the placed netlist with the RTL, run in the real folder with its inputs one level down
EQ_REFERENCE = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	-o $(EQ_DIR)/ref/$(TOP).v --findings $(EQ_DIR)/ref/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
EQ_NETLIST = ODB_FILE=$(1) VERILOG_FILE=$(EQ_DIR)/net/$(TOP).v REGISTER_NAMES="$(EQ_REGISTER_NAMES)" \
	$(LAYPNR) -exit -no_splash scripts/equivalence_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
EQ_LOG = $(EQ_DIR)/eqcheck.log
EQUIVALENCE = cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1

# Where the reference holds values that the RTL leaves open (x, undriven nets, full or parallel cases), any
# value of the netlist may stand for them; else the netlist must agree for every value.
EQ_GOLDEN_X = if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/ref/findings.txt; \
	then echo 'golden_x: dont_care'; else echo 'golden_x: free'; fi

define EQ_JOB
input_paths:
  - ['ref/$(TOP).v', 'ref/$(TOP).v.boxes']
  - ['net/$(TOP).v', 'ref/$(TOP).v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]
mode: replace
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['hints/stages']
threads: $(THREADS)
budget_wall_s: 2400
report_json: 'report.json'
log_file: 'run.log'
endef
export EQ_JOB

# Versions as the tools print them
TOOL_VERSIONS = gatesyn --version; $(LAYPNR) -version; eqcheck --version; poppy --version

# Clock arrival at the port registers, per corner
CLOCK_PORTS = LAYOUT=$(1) SDC_FILE=$(2) CORNER=$(3) SPEF_FILE=$(4) $(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/clock_ports.tcl

# Timing into the D pins that an ECO moved: $(call ECO_PATHS,ODB,SDC,SPEF,NETS,LOG)
ECO_PATHS = ODB_FILE=$(1) SDC_FILE=$(2) SPEF_FILE=$(3) NETS="$(4)" SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/eco_paths.tcl > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }; \
	grep '^pscch eco paths' $(5)

# Hand-off views of one corner or one mode: $(call WRITE_HANDOFF,ODB,LIBS,DIR,SETTINGS,LOG)
WRITE_HANDOFF = ODB_FILE=$(1) LIB_FILES="$(2)" VIEW_DIR=$(3) FUNC_SDC=$(SYNTH_SDC) SHIFT_SDC=$(SHIFT_SDC) $(4) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/write_handoff.tcl > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

# Timing model of one corner against the block: $(call CHECK_TIMING_MODEL,ODB,SPEF,LIBS,MODEL,CORNER,LOG)
CHECK_TIMING_MODEL = status=0; ODB_FILE=$(1) SPEF_FILE=$(2) LIB_FILES="$(3)" MODEL_FILE=$(4) CORNER=$(5) FUNC_SDC=$(SYNTH_SDC) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/check_timing_model.tcl > $(6) 2>&1 || status=$$?; \
	grep -v -e '^read ' -e 'generated-by' -e 'LPN-0001' $(6); exit $$status

# Every path from sci_ready and the SCI queue's clock gates: $(call SCI_READY_PATHS,ODB,SDC,SPEF,LOG)
SCI_READY_PATHS = ODB_FILE=$(1) SDC_FILE=$(2) SPEF_FILE=$(3) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/sci_ready_paths.tcl > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }; \
	grep '^pscch sci_ready paths' $(4)

# Clock at the memory clock pins and timing at the memory inputs, one corner: $(call MEMORY_CLOCK_PINS,ODB,SPEF,CORNER,LOG)
MEMORY_CLOCK_PINS = LAYOUT=$(1) SPEF_FILE=$(2) CORNER=$(3) SDC_FILE=constraints/pscch_func.sdc \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) scripts/memory_clock_pins.tcl > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }; \
	grep '^pscch memory clock' $(4)

# 1.3's memory clock step on a layout without memory gates, which must stop: $(call MEMORY_GATE_FAULT,ODB,LOG)
MEMORY_GATE_FAULT = if ODB_FILE=$(1) LIB_FILES="$(SLOW_LIBS)" $(LAYPNR) -exit -no_splash -threads $(THREADS) \
	tests/faults/memory_gate.tcl > $(2) 2>&1; then echo "the memory clock step passed memories without gates"; exit 1; fi; \
	grep -m 1 'FLW-0021' $(2)

# Spare cells of a layout's database, which a DEF does not carry: $(call SPARE_DATABASE,ODB,REPORT,LOG)
SPARE_DATABASE = ODB_FILE=$(1) REPORT_FILE=$(2) $(LAYPNR) -exit -no_splash scripts/spare_cells_db.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# A copy of a database with one spare gate's dont_touch cleared: $(call SPARE_DONT_TOUCH_FAULT,ODB,COPY,LOG)
SPARE_DONT_TOUCH_FAULT = ODB_FILE=$(1) FAULT_ODB_FILE=$(2) $(LAYPNR) -exit -no_splash tests/spares/dont_touch_cleared.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
