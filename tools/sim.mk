# Four-state reset check and scan shift simulation, included by the top-level Makefile

VSCRIPTS := $(if $(GRADE),$(BUILD)/$(GRADE)/vscripts,$(BUILD)/vscripts)
SIM_THREADS := 2
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/fakeram7_256x32.sv
SIM_RTL = $(or $(RTL_FILES),rtl/pscch_pkg.sv $(filter-out rtl/pscch_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: xprop xprop-rtl xprop-netlist xprop-fault-queue xprop-fault-gate scan-sim scan-sim-fault

# Kit cell models
# The kit ships behavioural models for RVT only, so the LVT and SLVT cells are made from them by name.
# Its empty modules stand in for taps, fill and decaps, which a routed netlist lists.
# Flop and latch outputs get 10 ps, so data launched on a clock edge can never race the same edge
# through a clock gate or buffer in a netlist that has no delays of its own.
CELL_MODELS := $(VSCRIPTS)/cells/asap7_cells.v
KIT_MODEL_FILES := $(addprefix $(KIT_CELLS)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
	AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(KIT_CELLS)/empty.v

$(CELL_MODELS): $(KIT_MODEL_FILES) tools/sim.mk
	mkdir -p $(dir $@)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\(\s*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #(0.01) (\2);/' $(KIT_MODEL_FILES); \
	done > $@.new
	test "$$(grep -c 'buf #(0.01)' $@.new)" -gt 0
	mv $@.new $@

# One simulation, passing only on its own pass line: $(call SIM_RUN,LOG,PASS_LINE,TOP,FILES AND OPTIONS)
SIM_RUN = poppy sim --threads $(SIM_THREADS) --seed 1 --top $(3) $(4) > $(1) 2>&1 \
	&& grep -qx '$(2)' $(1) \
	|| { grep -E '^ERROR|FAIL' $(1) | head -n 20 || true; echo "failed, see $(1)"; exit 1; }

# Four-state reset check
# The RTL runs with the behavioural clock gate of sim/, the netlist with the kit's cells.
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_TB := tests/xprop/xprop_tb.sv

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	mkdir -p $(VSCRIPTS)/xprop
	$(call SIM_RUN,$(VSCRIPTS)/xprop/rtl.log,XPROP PASS,xprop_tb,$(MODEL_FILES) $(SIM_RTL) $(XPROP_TB))
	tail -n 2 $(VSCRIPTS)/xprop/rtl.log

xprop-netlist: $(XPROP_NETLIST) $(CELL_MODELS)
	mkdir -p $(VSCRIPTS)/xprop
	$(call SIM_RUN,$(VSCRIPTS)/xprop/netlist.log,XPROP PASS,xprop_tb,-nospecify $(CELL_MODELS) $(MACRO_MODELS) $(XPROP_NETLIST) $(XPROP_TB))
	tail -n 2 $(VSCRIPTS)/xprop/netlist.log

# Faults the reset check must catch. Each target runs the check on a bad copy and fails.
FAULT_DIR := $(VSCRIPTS)/faults
FAULT_LIBS := $(addprefix --lib ,$(foreach file,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
	AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(file)) \
	$(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib))

# $(call FAULT_RTL,NAME): a copy of the RTL with tests/faults/NAME.patch applied
FAULT_RTL = rm -rf $(FAULT_DIR)/$(1) && mkdir -p $(FAULT_DIR)/$(1) && cp --parents $(SIM_RTL) $(FAULT_DIR)/$(1)/ \
	&& patch -s -p1 -d $(FAULT_DIR)/$(1) < tests/faults/$(1).patch

xprop-fault-queue:
	$(call FAULT_RTL,xprop_queue_valid_reset)
	$(call SIM_RUN,$(FAULT_DIR)/xprop_queue_valid_reset/rtl.log,XPROP PASS,xprop_tb,\
	  $(MODEL_FILES) $(addprefix $(FAULT_DIR)/xprop_queue_valid_reset/,$(SIM_RTL)) $(XPROP_TB))

# The clock gate fault is invisible in RTL, where a rising edge into an unknown gated clock still counts
# as an edge, so it is synthesized and run as a netlist.
xprop-fault-gate: $(CELL_MODELS)
	$(call FAULT_RTL,xprop_gate_reset)
	gatesyn --top $(TOP) $(FAULT_LIBS) --threads $(SIM_THREADS) --same-polarity \
	  --dont-use 'SDF*' --dont-use 'DHL*' --dont-use 'DLL*' \
	  -o $(FAULT_DIR)/xprop_gate_reset/$(TOP).v $(addprefix $(FAULT_DIR)/xprop_gate_reset/,$(SIM_RTL)) \
	  > $(FAULT_DIR)/xprop_gate_reset/synth.log 2>&1
	$(call SIM_RUN,$(FAULT_DIR)/xprop_gate_reset/netlist.log,XPROP PASS,xprop_tb,\
	  -nospecify $(CELL_MODELS) $(MACRO_MODELS) $(FAULT_DIR)/xprop_gate_reset/$(TOP).v $(XPROP_TB))

# Scan shift simulation
# The netlist is written from a stitched DEF. SCAN_DEF may name any stage's DEF, the routed one included.
SCAN_STAGE ?= $(PLACED_STAGE)
SCAN_DEF ?= $(RESULTS)/$(SCAN_STAGE).def
SCAN_DIR := $(VSCRIPTS)/scan
SCAN_TB := tests/scan/scan_tb.sv

$(RESULTS)/$(SCAN_STAGE).def: $(RESULTS)/$(SCAN_STAGE).odb ;

# $(call SCAN_NETLIST,DEF,NETLIST)
SCAN_NETLIST = FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(1) VERILOG_FILE=$(2) \
	openroad -exit -no_splash -threads $(SIM_THREADS) scripts/scan_netlist.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }

# $(call SCAN_CHAINS,NETLIST,PREFIX): chain lengths and polarities traced from the netlist
SCAN_CHAINS = python3 scripts/scan_chains.py $(1) --lef-dir $(KIT_LEF) --hex $(2)chains.hex --report $(2)chains.txt

scan-sim: $(SCAN_DEF) $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	$(call SCAN_NETLIST,$(SCAN_DEF),$(SCAN_DIR)/$(TOP)_scan.v)
	$(call SCAN_CHAINS,$(SCAN_DIR)/$(TOP)_scan.v,$(SCAN_DIR)/)
	$(call SIM_RUN,$(SCAN_DIR)/shift.log,SCAN PASS,scan_tb,\
	  -nospecify $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/$(TOP)_scan.v $(SCAN_TB) +chains=$(SCAN_DIR)/chains.hex)
	tail -n 3 $(SCAN_DIR)/shift.log

# A clock gate whose test enable is tied low stops its flops in shift, which the chain trace cannot see.
scan-sim-fault: scan-sim
	mkdir -p $(FAULT_DIR)/scan_gate
	python3 tests/faults/scan_gate_test_enable.py $(SCAN_DIR)/$(TOP)_scan.v $(FAULT_DIR)/scan_gate/$(TOP)_scan.v
	$(call SCAN_CHAINS,$(FAULT_DIR)/scan_gate/$(TOP)_scan.v,$(FAULT_DIR)/scan_gate/)
	$(call SIM_RUN,$(FAULT_DIR)/scan_gate/shift.log,SCAN PASS,scan_tb,\
	  -nospecify $(CELL_MODELS) $(MACRO_MODELS) $(FAULT_DIR)/scan_gate/$(TOP)_scan.v $(SCAN_TB) \
	  +chains=$(FAULT_DIR)/scan_gate/chains.hex)
