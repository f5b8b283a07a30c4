# Kintampo-PSCCH: RTL checks, synthesis, layout and sign-off

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
TOP := pscch_top
BUILD := build

# Release 1.0 by default. With GRADE set (1ghz), the speed grade of that name builds in a folder of its
# own from its patched copy of the sources, with its own constraints, synthesis script and layout settings.
GRADE ?=
ifeq ($(GRADE),)
DESIGN_JSON := design.json
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
SYNTH_SDC := constraints/pscch_func.sdc
FLOW_SDC := constraints/pscch_flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_FILES := $(sort $(wildcard flow/*.tcl flow/*.mk))
LAYOUT_CONFIG := flow/config.mk
SYNTH_SCRIPT := tools/synth.tcl
SIGNOFF_CONFIG := signoff/pscch.toml
VIEWS := $(BUILD)/views
else
DESIGN_JSON := $(BUILD)/$(GRADE)/src/design.json
SYNTH_DIR := $(BUILD)/$(GRADE)/synth
FLOW_DIR := $(BUILD)/$(GRADE)/flow
SYNTH_SDC := constraints/$(GRADE)/pscch_func.sdc
FLOW_SDC := constraints/$(GRADE)/pscch_flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl constraints/$(GRADE)/*))
FLOW_FILES := $(sort $(wildcard flow/*.tcl flow/*.mk flow/$(GRADE)/*))
LAYOUT_CONFIG := flow/$(GRADE)/config.mk
SYNTH_SCRIPT := tools/synth_$(GRADE).tcl
SIGNOFF_CONFIG := signoff/pscch_$(GRADE).toml
VIEWS := $(BUILD)/views_$(GRADE)
endif
# Release 1.3 (lowpower) keeps 1.0's constraints at 1,176 ps and 1.0's synthesis script, and takes the 1 GHz
# grade's floorplan script, which puts the 1.0 outline in place of one sized from the netlist.
ifeq ($(GRADE),lowpower)
SYNTH_SDC := constraints/pscch_func.sdc
FLOW_SDC := constraints/pscch_flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_FILES := $(sort $(wildcard flow/*.tcl flow/*.mk flow/lowpower/*) flow/1ghz/floorplan.tcl)
SYNTH_SCRIPT := tools/synth.tcl
endif
# Release 1.4 (spares) is release 1.3's sources, synthesis and layout settings with spare cells added in the
# global placement hook. It shares 1.3's description, netlist and stages up to the start of global placement.
ifeq ($(GRADE),spares)
DESIGN_JSON := $(BUILD)/lowpower/src/design.json
SYNTH_DIR := $(BUILD)/lowpower/synth
SYNTH_SDC := constraints/pscch_func.sdc
FLOW_SDC := constraints/pscch_flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_FILES := $(sort $(wildcard flow/*.tcl flow/*.mk flow/lowpower/* flow/spares/*) flow/1ghz/floorplan.tcl)
SYNTH_SCRIPT := tools/synth.tcl
endif
# Release 1.6 is release 1.5's function with the faults of the register port, the sample stream and STATUS
# mended: its own copy of the sources and its own synthesis, laid out with release 1.4's settings and spare step
# (flow/fixes/config.mk).
ifeq ($(GRADE),fixes)
SYNTH_SDC := constraints/pscch_func.sdc
FLOW_SDC := constraints/pscch_flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
FLOW_FILES := $(sort $(wildcard flow/*.tcl flow/*.mk flow/lowpower/* flow/spares/* flow/fixes/*) flow/1ghz/floorplan.tcl)
LAYOUT_CONFIG := flow/fixes/config.mk
SYNTH_SCRIPT := tools/synth.tcl
endif
SHIFT_SDC := constraints/pscch_shift.sdc
RESULTS := $(FLOW_DIR)/results/asap7/pscch/base
LOGS := $(FLOW_DIR)/logs/asap7/pscch/base
KEYS := $(FLOW_DIR)/keys
CHECK_DIR := $(FLOW_DIR)/checks
BENCH_DIR := $(FLOW_DIR)/bench
EQ_DIR = $(realpath $(FLOW_DIR))/equivalence

empty :=
space := $(empty) $(empty)
comma := ,

# Design description
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))' 2>/dev/null)
RTL_FILES := $(call design," ".join(d["files"]))
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
BENCH_TIMESCALE := $(call design,d["bench"].get("timescale") or "1ns/1ps")
PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
MODEL_FILES := $(wildcard sim/*.sv) $(if $(filter lowpower spares fixes,$(GRADE)),$(wildcard lowpower/sim/*.sv))

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_STAGE ?= 3_3_place_gp

include tools/tools.mk
include tools/sim.mk

PHONY_EXTRA := model-tests sources sources-eco1 sources-1ghz sources-lowpower floorplan-check ci-flow
.PHONY: $(PHONY_EXTRA) all rtl lint bench synth floorplan gplace place cts route finish checks early equivalence ci signoff versions clean FORCE
all: place

# Content keys
# A key file is rewritten only when the content that it lists changes, so each stage below reruns on a
# change of its inputs' content and not on a fresh time stamp.
# The list goes to a file of the shell's own, since two makes that share a stage may compare its key at once.
define content_key
	@mkdir -p $(KEYS)
	@new=$@.$$$$.new; { echo '$(strip $(2))'; sha256sum $(1); } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# RTL checks
rtl lint:
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	verilator --lint-only --top-module $(TOP) $(MODEL_FILES) $(RTL_FILES)
	$(LINT_RTL)

bench:
	@test -n "$(BENCH_TOP)" || { echo "design.json names no testbench"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  if $(call SIMULATE,$(BENCH_DIR)/$$name.log,$$plusargs) && [ "$$(tail -n 1 $(BENCH_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass $$name"; \
	  else \
	    echo "FAIL $$name, see $(BENCH_DIR)/$$name.log"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# Synthesis
synth: $(SYNTH_NETLIST)

ifeq ($(GRADE),spares)
$(SYNTH_NETLIST): FORCE
	$(MAKE) --no-print-directory GRADE=lowpower synth
else
$(KEYS)/synth.key: FORCE
	$(call content_key,$(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT),$(SYNTHESIZE))

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
endif

# Floorplan: netlist into the database, outline, macros, taps and power grid, and global placement
floorplan: $(RESULTS)/2_floorplan.odb
gplace: $(RESULTS)/3_3_place_gp.odb

ifeq ($(GRADE),spares)
# Release 1.4 takes release 1.3's floorplan and the first two steps of its global placement (the pass without
# pins and the pin step) as they are, and parts from it at the global placement that ends in the spare step.
SHARED_RESULTS := $(BUILD)/lowpower/flow/results/asap7/pscch/base
SHARED_STAGES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc 2_floorplan.def \
	2_floorplan.v 3_1_place_gp_skip_io.odb 3_2_place_iop.odb
.PHONY: shared-stages

shared-stages:
	$(MAKE) --no-print-directory GRADE=lowpower gplace

$(KEYS)/floorplan.key: shared-stages FORCE
	$(call content_key,$(addprefix $(SHARED_RESULTS)/,$(SHARED_STAGES)),release 1.3)

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	mkdir -p $(RESULTS) $(LOGS)
	cp $(addprefix $(SHARED_RESULTS)/,$(SHARED_STAGES)) $(RESULTS)/

$(KEYS)/gplace.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_key,$(RESULTS)/2_floorplan.sdc $(RESULTS)/3_2_place_iop.odb $(FLOW_FILES),$(LAYOUT_FLOW))

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/gplace.key
	$(LAYOUT_FLOW) do-3_3_place_gp
	$(call WRITE_VIEWS,3_3_place_gp)
else

$(KEYS)/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call content_key,$(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_FILES),$(LAYOUT_FLOW))

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	$(LAYOUT_FLOW) do-yosys
	$(LAYOUT_FLOW) do-1_synth
	$(LAYOUT_FLOW) do-floorplan
	$(call WRITE_VIEWS,2_floorplan)

# Global placement, with scan stitched after the first pass
$(KEYS)/gplace.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_key,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_FILES),$(LAYOUT_FLOW))

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/gplace.key
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io
	$(LAYOUT_FLOW) do-3_2_place_iop
	$(LAYOUT_FLOW) do-3_3_place_gp
	$(call WRITE_VIEWS,3_3_place_gp)
endif

# Repair and detailed placement
place: $(RESULTS)/3_place.odb

$(KEYS)/place.key: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call content_key,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc $(FLOW_FILES),$(LAYOUT_FLOW))

$(RESULTS)/3_place.odb: $(KEYS)/place.key
	$(LAYOUT_FLOW) do-3_4_place_resized
	$(LAYOUT_FLOW) do-3_5_place_dp
	$(LAYOUT_FLOW) do-3_place do-3_place.sdc
	$(call WRITE_VIEWS,3_place)

# Clock tree
cts: $(RESULTS)/4_cts.odb

$(KEYS)/cts.key: $(RESULTS)/3_place.odb FORCE
	$(call content_key,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CONSTRAINTS) $(FLOW_FILES),$(LAYOUT_FLOW))

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	$(LAYOUT_FLOW) do-cts
	$(call WRITE_VIEWS,4_cts)

# Routing
route: $(RESULTS)/5_route.odb

$(KEYS)/route.key: $(RESULTS)/4_cts.odb FORCE
	$(call content_key,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW_FILES),$(LAYOUT_FLOW))

$(RESULTS)/5_route.odb: $(KEYS)/route.key
	$(LAYOUT_FLOW) do-route
	$(call WRITE_VIEWS,5_route)

# Final database, DEF and GDS
finish: $(RESULTS)/6_final.gds

$(KEYS)/finish.key: $(RESULTS)/5_route.odb FORCE
	$(call content_key,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FLOW_FILES),$(LAYOUT_FLOW))

$(RESULTS)/6_final.gds: $(KEYS)/finish.key
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds

# ECO on the routed database, with its own extraction
ECO_RESULTS := $(FLOW_DIR)/results/asap7/pscch/eco
LEAKAGE_RESULTS := $(FLOW_DIR)/results/asap7/pscch/leakage

# The ECO reads the routed layout's own extraction, which uses sign-off's RC rules (ASAP7 has one set
# for both corners). Parasitics left by an earlier sign-off run belong to an older layout, whose nets
# no longer match after any change in placement or routing.
ECO_SPEF_SLOW = $(RESULTS)/6_final.spef
ECO_SPEF_FAST = $(RESULTS)/6_final.spef
.PHONY: eco leakage closure-checks

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds flow/eco.tcl
	$(LAYOUT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_SOURCE_ODB=$(CURDIR)/$(RESULTS)/6_final.odb ECO_SOURCE_SDC=$(CURDIR)/$(RESULTS)/6_final.sdc \
	  ECO_SPEF_SLOW=$(CURDIR)/$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(CURDIR)/$(ECO_SPEF_FAST)
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill_func.odb
	$(LAYOUT_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco_shift ECO_HOLD_ONLY=1 \
	  ECO_SOURCE_ODB=$(CURDIR)/$(ECO_RESULTS)/6_1_fill_func.odb ECO_SOURCE_SDC=$(CURDIR)/constraints/pscch_shift.sdc \
	  ECO_SPEF_SLOW=$(CURDIR)/$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(CURDIR)/$(ECO_SPEF_FAST)
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# Leakage recovery to the specification's Vt mix
leakage: $(LEAKAGE_RESULTS)/6_final.gds

# The grade's recovery times the layout as sign-off's functional mode does, with scan_en held low. Its flow
# constraints leave scan_en free at 1,000 ps, where the scan-enable tree misses by a few picoseconds, and the
# recovery would take that as its setup floor for every path. scan_en changes only at the 10 ns shift
# clock, where sign-off's shift mode times it.
RECOVERY_SDC = $(if $(GRADE),$(ECO_RESULTS)/6_final_func.sdc,$(ECO_RESULTS)/6_final.sdc)

$(LEAKAGE_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds flow/leakage_recovery.tcl
	$(if $(GRADE),{ cat $(ECO_RESULTS)/6_final.sdc; echo 'set_case_analysis 0 [get_ports scan_en]'; } > $(RECOVERY_SDC))
	$(LAYOUT_FLOW) FLOW_VARIANT=leakage run RUN_SCRIPT=$(CURDIR)/flow/leakage_recovery.tcl RUN_LOG_NAME_STEM=8_leakage \
	  RECOVERY_SOURCE_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb RECOVERY_SOURCE_SDC=$(CURDIR)/$(RECOVERY_SDC) \
	  RECOVERY_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef
	$(LAYOUT_FLOW) FLOW_VARIANT=leakage do-6_report do-gds

# Hand-off views: GDS, LEF, timing models and parasitics at SS and FF, netlist, SDC of each mode,
# pin order, scan and Vt reports
VIEW_SOURCE := $(LEAKAGE_RESULTS)
VIEW_WORK = $(VIEWS)/work
.PHONY: views views-layout

views:
	$(MAKE) --no-print-directory views-layout
	$(MAKE) --no-print-directory views-layout VIEW_SOURCE=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS)
	$(MAKE) --no-print-directory grade-views-layout
	$(MAKE) --no-print-directory lowpower-views-layout
	$(MAKE) --no-print-directory spares-views-layout
	$(MAKE) --no-print-directory fixes-views-layout

views-layout: $(VIEW_SOURCE)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_WORK)
	$(call WRITE_HANDOFF,$(VIEW_SOURCE)/6_final.odb,$(SLOW_LIBS),$(VIEWS),CORNER=SS VIEWS_WITHOUT_DRIVERS=1,$(VIEW_WORK)/ss.log)
	$(call WRITE_HANDOFF,$(VIEW_SOURCE)/6_final.odb,$(FAST_LIBS),$(VIEWS),CORNER=FF VIEWS_WITHOUT_DRIVERS=1,$(VIEW_WORK)/ff.log)
	for mode in func shift; do \
	  $(call WRITE_HANDOFF,$(VIEW_SOURCE)/6_final.odb,$(SLOW_LIBS),$(VIEWS),MODE=$$mode,$(VIEW_WORK)/$$mode.log); \
	done
	cp $(VIEW_SOURCE)/6_final.gds $(VIEWS)/pscch_top.gds
	{ echo "# Standard cells of the final layout by threshold voltage, from the master's suffix (_R, _L, _SL);"; \
	  echo "# taps, fill and decap are left out"; \
	  python3 scripts/vt_mix.py $(VIEW_SOURCE)/6_final.def; } > $(VIEWS)/pscch_vt_mix.txt
	python3 scripts/scan_chains.py $(VIEWS)/pscch_top.v --lef-dir $(KIT_LEF) --hex $(VIEW_WORK)/pscch_scan.hex --report $(VIEWS)/pscch_scan.txt
	$(if $(filter spares fixes,$(GRADE)),$(call SPARE_DATABASE,$(VIEW_SOURCE)/6_final.odb,$(VIEW_WORK)/spares.txt,$(VIEW_WORK)/spares.log))
	$(if $(filter spares fixes,$(GRADE)),$(call CHECK_SPARES,$(VIEW_SOURCE)/6_final.def,$(VIEW_WORK)/spares.txt) $(if $(SPARE_USED),--used $(SPARE_USED)) --list $(VIEWS)/pscch_spares.txt > $(VIEW_WORK)/spare_check.log)
	ls -l $(VIEWS)

# Own checks of the views: the abstract against the final DEF, and each timing model against the
# block at its corner, one session a corner
VIEW_TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CHECK_ABSTRACT = python3 scripts/check_abstract.py $(1) $(2) --tech-lef $(VIEW_TECH_LEF)
.PHONY: views-check views-check-layout views-faults

views-check:
	$(MAKE) --no-print-directory views-check-layout
	$(MAKE) --no-print-directory views-check-layout VIEW_SOURCE=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS)
	$(MAKE) --no-print-directory grade-views-check-layout
	$(MAKE) --no-print-directory lowpower-views-check-layout
	$(MAKE) --no-print-directory spares-views-check-layout
	$(MAKE) --no-print-directory fixes-views-check-layout

views-check-layout:
	mkdir -p $(VIEW_WORK)
	$(call CHECK_ABSTRACT,$(VIEWS)/pscch_top.lef,$(VIEW_SOURCE)/6_final.def)
	$(call CHECK_TIMING_MODEL,$(VIEW_SOURCE)/6_final.odb,$(VIEWS)/pscch_top_ss.spef,$(SLOW_LIBS),$(VIEWS)/pscch_top_ss.lib,SS,$(VIEW_WORK)/check_ss.log)
	$(call CHECK_TIMING_MODEL,$(VIEW_SOURCE)/6_final.odb,$(VIEWS)/pscch_top_ff.spef,$(FAST_LIBS),$(VIEWS)/pscch_top_ff.lib,FF,$(VIEW_WORK)/check_ff.log)

# The same checks on bad copies of the views, each of which must fail with its own message.
# The wrong-corner case hands the SS model over as the FF one.
VIEW_FAULTS = $(VIEW_WORK)/faults
ABSTRACT_FAULTS := abstract_reserved_track:reserved abstract_pin_shape:shapes abstract_pin_missing:missing abstract_size:SIZE

views-faults:
	rm -rf $(VIEW_FAULTS)
	mkdir -p $(VIEW_FAULTS)
	for entry in $(ABSTRACT_FAULTS); do \
	  fault=$${entry%%:*}; message=$${entry##*:}; \
	  sed -f tests/faults/$$fault.sed $(VIEWS)/pscch_top.lef > $(VIEW_FAULTS)/$$fault.lef; \
	  if $(call CHECK_ABSTRACT,$(VIEW_FAULTS)/$$fault.lef,$(VIEW_SOURCE)/6_final.def) > $(VIEW_FAULTS)/$$fault.log; then \
	    echo "$$fault: the abstract check passed a bad abstract"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL.*$$message" $(VIEW_FAULTS)/$$fault.log | sed "s/^/$$fault: /"; \
	done
	sed -f tests/faults/def_wire_on_reserved_track.sed $(VIEW_SOURCE)/6_final.def > $(VIEW_FAULTS)/def_wire_on_reserved_track.def
	if $(call CHECK_ABSTRACT,$(VIEWS)/pscch_top.lef,$(VIEW_FAULTS)/def_wire_on_reserved_track.def) > $(VIEW_FAULTS)/def_wire_on_reserved_track.log; then \
	  echo "def_wire_on_reserved_track: the abstract check passed a bad layout"; exit 1; \
	fi
	grep -m 1 '^FAIL: DEF metal on the reserved' $(VIEW_FAULTS)/def_wire_on_reserved_track.log
	rm $(VIEW_FAULTS)/def_wire_on_reserved_track.def
	python3 tests/faults/model_port_driver.py $(VIEWS)/pscch_top_ss.lib $(VIEW_FAULTS)/model_port_driver.lib
	if ( $(call CHECK_TIMING_MODEL,$(VIEW_SOURCE)/6_final.odb,$(VIEWS)/pscch_top_ss.spef,$(SLOW_LIBS),$(VIEW_FAULTS)/model_port_driver.lib,SS,$(VIEW_FAULTS)/model_port_driver.log) ) > /dev/null; then \
	  echo "model_port_driver: the model check passed a bad model"; exit 1; \
	fi
	grep -m 1 '^FAIL: .* differ from the block' $(VIEW_FAULTS)/model_port_driver.log
	if ( $(call CHECK_TIMING_MODEL,$(VIEW_SOURCE)/6_final.odb,$(VIEWS)/pscch_top_ff.spef,$(FAST_LIBS),$(VIEWS)/pscch_top_ss.lib,FF,$(VIEW_FAULTS)/model_wrong_corner.log) ) > /dev/null; then \
	  echo "model_wrong_corner: the model check passed a bad model"; exit 1; \
	fi
	grep -m 1 '^FAIL: .* differ from the block' $(VIEW_FAULTS)/model_wrong_corner.log
	@echo "every bad view was caught"

# The project's own checks of the final layout
closure-checks: $(LEAKAGE_RESULTS)/6_final.gds
	python3 scripts/vt_mix.py $(LEAKAGE_RESULTS)/6_final.def
	python3 scripts/check_routing_layers.py --tech-lef $(VIEW_TECH_LEF) $(LEAKAGE_RESULTS)/6_final.def
	for corner in SS FF; do $(call CLOCK_PORTS,$(LEAKAGE_RESULTS)/6_final.def,$(SYNTH_SDC),$$corner,$(LEAKAGE_RESULTS)/6_final.spef); done

# Flow checks on the placed design
checks: $(CHECK_DIR)/$(PLACED_STAGE).pass

$(CHECK_DIR)/$(PLACED_STAGE).pass: $(RESULTS)/$(PLACED_STAGE).odb $(CONSTRAINTS) scripts/check_constraints.tcl scripts/check_placed.tcl
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)
	for entry in func:$(SYNTH_SDC) shift:$(SHIFT_SDC) flow:$(FLOW_SDC); do \
	  mode=$${entry%%:*}; \
	  $(call CHECK_CONSTRAINTS,$(PLACED_STAGE),$${entry#*:},$(CHECK_DIR)/$$mode.sdc.log) || { echo "constraints of $$mode could not be read"; exit 1; }; \
	done
	$(call CHECK_FLOORPLAN,$(PLACED_STAGE))
	@! $(FLOW_ERRORS) || { echo "a check stopped on an error"; exit 1; }
	@! $(UNMATCHED_NAMES) || { echo "a constraint matches nothing"; exit 1; }
	@! $(OPEN_ENDPOINTS) || { echo "an endpoint or port is unconstrained"; exit 1; }
	@! $(ILLEGAL_MACROS) || { echo "a macro is placed illegally"; exit 1; }
	@! $(OPEN_SUPPLIES) || { echo "a supply pin is unconnected"; exit 1; }
	touch $@

# Early sign-off of the constraints on the placed DEF
early: $(RESULTS)/$(PLACED_STAGE).odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(RESULTS)/$(PLACED_STAGE).def --out $(FLOW_DIR)/early

# Equivalence of the last placed netlist with the RTL
equivalence: $(FLOW_DIR)/equivalence.pass

$(KEYS)/equivalence.key: $(RESULTS)/$(PLACED_STAGE).odb FORCE
	$(call content_key,$(DESIGN_JSON) $(RTL_FILES) $(RESULTS)/$(PLACED_STAGE).odb scripts/equivalence_netlist.tcl tools/tools.mk,$(PLACED_STAGE))

$(FLOW_DIR)/equivalence.pass: $(KEYS)/equivalence.key
	rm -rf $(FLOW_DIR)/equivalence
	mkdir -p $(FLOW_DIR)/equivalence/ref $(FLOW_DIR)/equivalence/net $(FLOW_DIR)/equivalence/hints
	$(EQ_REFERENCE)
	$(call EQ_NETLIST,$(RESULTS)/$(PLACED_STAGE).odb)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/hints/
	printf '%s\n' "$$EQ_JOB" > $(EQ_DIR)/job.yaml
	$(EQ_GOLDEN_X) >> $(EQ_DIR)/job.yaml
	$(EQUIVALENCE) || { tail -n 20 $(EQ_LOG); exit 1; }
	tail -n 3 $(EQ_LOG)
	touch $@

# Equivalence of the final netlist with the RTL. Sign-off's rtl check leaves the outputs of
# restructured arithmetic to random cycles, so this proof decides every register of the final layout.
EQ_FINAL_DIR = $(realpath $(FLOW_DIR))/equivalence_final
.PHONY: equivalence-final

equivalence-final: $(LEAKAGE_RESULTS)/6_final.gds
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/ref $(EQ_FINAL_DIR)/net $(EQ_FINAL_DIR)/hints
	$(MAKE) --no-print-directory equivalence-final-run EQ_DIR=$(EQ_FINAL_DIR)

EQ_LAYOUT ?= $(LEAKAGE_RESULTS)/6_final.odb

equivalence-final-run:
	$(EQ_REFERENCE)
	$(call EQ_NETLIST,$(EQ_LAYOUT))
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/hints/
	printf '%s\n' "$$EQ_JOB" > $(EQ_DIR)/job.yaml
	$(EQ_GOLDEN_X) >> $(EQ_DIR)/job.yaml
	$(EQUIVALENCE) || { tail -n 20 $(EQ_LOG); exit 1; }
	tail -n 3 $(EQ_LOG)

# ECO 1: the released sources with the patches of eco/eco1/ applied, in a copy of their own
ECO1 := eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_PATCHES := eco/$(ECO1)/series $(wildcard eco/$(ECO1)/*.patch)
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_SRC)/design.json

# The key names the released files by a list of its own, because the synthesis below gives RTL_FILES the
# copy's files, and that setting reaches its prerequisites too.
RELEASED_RTL_FILES := $(RTL_FILES)

$(KEYS)/eco1_src.key: FORCE
	$(call content_key,design.json $(RELEASED_RTL_FILES) $(BENCH_FILES) $$(find tests/cases -type f | sort) $(ECO1_PATCHES) scripts/eco_copy.py,$(ECO1))

$(ECO1_SRC)/design.json: $(KEYS)/eco1_src.key
	python3 scripts/eco_copy.py eco/$(ECO1) $(ECO1_SRC)

# The patched RTL, synthesized as the released RTL was
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(KEYS)/eco1_synth.key: $(ECO1_SRC)/design.json FORCE
	$(call content_key,$(ECO1_SRC)/design.json $(ECO1_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl,$(SYNTHESIZE))

$(ECO1_SYNTH_NETLIST): SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_NETLIST): RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH_NETLIST): $(KEYS)/eco1_synth.key
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }

# The ECO's gates: the bit-84 next state of the patched queue as a module of its own, synthesized
# with the released layout's arrivals, and its ports joined to the released registers
ECO1_GATE_MODULE := pscch_eco1_end_of_slot_next
ECO1_GATES := $(ECO1_DIR)/gates/$(ECO1_GATE_MODULE).v
ECO1_CONES := $(ECO1_DIR)/gates/gates.txt
ECO1_RESULTS := $(FLOW_DIR)/results/asap7/pscch/$(ECO1)
.PHONY: eco1

$(ECO1_GATES): eco/$(ECO1)/$(ECO1_GATE_MODULE).sv eco/$(ECO1)/end_of_slot_next.sdc tools/synth_eco.tcl
	mkdir -p $(dir $@)
	$(call SYNTHESIZE_ECO,$@,eco/$(ECO1)/end_of_slot_next.sdc,$(ECO1_GATE_MODULE),eco/$(ECO1)/$(ECO1_GATE_MODULE).sv,$(dir $@)synth.log)

$(ECO1_CONES): $(ECO1_GATES) eco/$(ECO1)/ports.txt scripts/eco_cone.py scripts/scan_chains.py
	python3 scripts/eco_cone.py $(ECO1_GATES) --lef-dir $(KIT_LEF) --ports eco/$(ECO1)/ports.txt --out $@

# The ECO on the released layout, as its own flow variant
eco1: $(ECO1_RESULTS)/6_final.gds

$(KEYS)/eco1.key: $(LEAKAGE_RESULTS)/6_final.gds $(ECO1_CONES) FORCE
	$(call content_key,$(LEAKAGE_RESULTS)/6_final.odb $(LEAKAGE_RESULTS)/6_final.sdc $(LEAKAGE_RESULTS)/6_final.spef $(ECO1_CONES) eco/$(ECO1)/layout.tcl $(FLOW_FILES),$(LAYOUT_FLOW))

$(ECO1_RESULTS)/6_final.gds: $(KEYS)/eco1.key
	rm -rf $(ECO1_RESULTS)
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO1) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO1)/layout.tcl RUN_LOG_NAME_STEM=9_eco1 \
	  ECO1_SOURCE_ODB=$(CURDIR)/$(LEAKAGE_RESULTS)/6_final.odb ECO1_SOURCE_SDC=$(CURDIR)/$(LEAKAGE_RESULTS)/6_final.sdc \
	  ECO1_SPEF=$(CURDIR)/$(LEAKAGE_RESULTS)/6_final.spef ECO1_CONES=$(CURDIR)/$(ECO1_CONES)
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO1) do-6_report do-gds

# The project's own checks of the ECO's layout: floorplan and scan chains on the final DEF, Vt mix,
# routing layers and the M7 tracks, clock arrival at the port registers, timing into the moved D pins,
# the four-state reset check of the patched RTL and of the ECO's netlist, equivalence of that netlist
# with the patched RTL, and the scan shift simulation, whose chain report must equal the released one
# in views/
ECO1_VIEWS := $(BUILD)/views_$(ECO1)
ECO1_EQ_DIR = $(realpath $(BUILD))/flow/equivalence_$(ECO1)
ECO1_SCAN_DIR := $(VSCRIPTS)/scan_$(ECO1)
ECO1_D_NETS := $(addprefix eco1_net_end_of_slot_next_,0 1 2 3)
.PHONY: eco1-checks

eco1-checks: $(ECO1_RESULTS)/6_final.gds $(ECO1_SYNTH_NETLIST)
	python3 scripts/check_floorplan.py $(ECO1_RESULTS)/6_final.def --config flow/config.mk --routed
	python3 scripts/vt_mix.py $(ECO1_RESULTS)/6_final.def
	python3 scripts/check_routing_layers.py --tech-lef $(VIEW_TECH_LEF) $(ECO1_RESULTS)/6_final.def
	for corner in SS FF; do $(call CLOCK_PORTS,$(ECO1_RESULTS)/6_final.def,constraints/pscch_func.sdc,$$corner,$(ECO1_RESULTS)/6_final.spef); done
	mkdir -p $(ECO1_DIR)
	$(call ECO_PATHS,$(ECO1_RESULTS)/6_final.odb,$(ECO1_RESULTS)/6_final.sdc,$(ECO1_RESULTS)/6_final.spef,$(ECO1_D_NETS),$(ECO1_DIR)/paths.log)
	$(MAKE) --no-print-directory xprop-rtl SIM_RTL="$(ECO1_RTL_FILES)" VSCRIPTS=$(VSCRIPTS)/$(ECO1)
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(ECO1_RESULTS)/6_final.v VSCRIPTS=$(VSCRIPTS)/$(ECO1) CELL_MODELS=$(CELL_MODELS)
	rm -rf $(ECO1_EQ_DIR)
	mkdir -p $(ECO1_EQ_DIR)/ref $(ECO1_EQ_DIR)/net $(ECO1_EQ_DIR)/hints
	$(MAKE) --no-print-directory equivalence-final-run EQ_DIR=$(ECO1_EQ_DIR) EQ_LAYOUT=$(ECO1_RESULTS)/6_final.odb \
	  RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_DIR=$(ECO1_SYNTH_DIR)
	$(MAKE) --no-print-directory scan-sim SCAN_DEF=$(ECO1_RESULTS)/6_final.def SCAN_DIR=$(ECO1_SCAN_DIR)
	test "$$(head -n 1 views/pscch_scan.txt | cut -d, -f1)" = "$$(head -n 1 $(ECO1_SCAN_DIR)/chains.txt | cut -d, -f1)"
	diff <(tail -n +2 views/pscch_scan.txt) <(tail -n +2 $(ECO1_SCAN_DIR)/chains.txt)
	@echo "the ECO's scan flops and chains equal the released ones in views/pscch_scan.txt"

# Release 1.2, the 1 GHz grade: the released sources with eco/eco1/ and then grade/1ghz/ applied, in a copy
# of their own. Every stage of the grade is a stage of this Makefile run with GRADE=1ghz (grade-synth,
# grade-place, grade-leakage and so on), which keeps its results in build/1ghz.
GRADE_SRC := $(BUILD)/1ghz/src
GRADE_PATCHES := grade/1ghz/series $(wildcard grade/1ghz/*.patch)
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1ghz
.PHONY: grade-src

grade-src: $(GRADE_SRC)/design.json

$(KEYS)/grade_src.key: FORCE
	$(call content_key,design.json $(RELEASED_RTL_FILES) $(BENCH_FILES) $$(find tests/cases -type f | sort) $(ECO1_PATCHES) $(GRADE_PATCHES) scripts/eco_copy.py,1ghz)

$(GRADE_SRC)/design.json: $(KEYS)/grade_src.key
	python3 scripts/eco_copy.py eco/$(ECO1) grade/1ghz $(GRADE_SRC)

grade-%: grade-src
	$(GRADE_MAKE) $*

# The project's own checks of the grade's final layout: floorplan and scan targets on the placed and the
# final DEF, Vt mix, routing layers and the M7 tracks, clock arrival at the port registers, the four-state
# reset check of the grade's RTL and final netlist, the equivalence proof of that netlist with the RTL,
# the scan shift simulation through every chain, and the timing of the sci_ready paths
GRADE_RESULTS := $(BUILD)/1ghz/flow/results/asap7/pscch/leakage
.PHONY: grade-checks

grade-checks: grade-leakage
	$(GRADE_MAKE) closure-checks floorplan-check
	python3 scripts/check_floorplan.py $(GRADE_RESULTS)/6_final.def --config flow/1ghz/config.mk --routed
	$(GRADE_MAKE) xprop XPROP_NETLIST=$(GRADE_RESULTS)/6_final.v
	$(GRADE_MAKE) equivalence-final
	$(GRADE_MAKE) scan-sim SCAN_DEF=$(GRADE_RESULTS)/6_final.def
	$(GRADE_MAKE) layer-faults
	$(call SCI_READY_PATHS,$(GRADE_RESULTS)/6_final.odb,constraints/1ghz/pscch_func.sdc,$(GRADE_RESULTS)/6_final.spef,$(BUILD)/1ghz/sci_ready_paths.log)

# The sci_ready check on a copy of the grade whose queue gates also open on sci_ready, synthesized and timed
# with ideal clocks; the check must fail on it
SCI_READY_FAULT := $(BUILD)/1ghz/faults/sci_ready_gate
.PHONY: sci-ready-fault sci-ready-fault-run

sci-ready-fault: grade-src
	rm -rf $(SCI_READY_FAULT)
	mkdir -p $(SCI_READY_FAULT)/synth
	cp -r $(GRADE_SRC)/rtl $(SCI_READY_FAULT)/
	patch -s -p1 -d $(SCI_READY_FAULT) < tests/faults/sci_ready_gate.patch
	$(GRADE_MAKE) sci-ready-fault-run

sci-ready-fault-run: SYNTH_DIR := $(SCI_READY_FAULT)/synth
sci-ready-fault-run: RTL_FILES := $(patsubst $(GRADE_SRC)/%,$(SCI_READY_FAULT)/%,$(RTL_FILES))
sci-ready-fault-run:
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	if ( $(call SCI_READY_PATHS,$(SYNTH_DIR)/$(TOP).v,$(SYNTH_SDC),,$(SCI_READY_FAULT)/check.log) ) > /dev/null; then \
	  echo "the sci_ready check passed a queue gated by sci_ready"; exit 1; \
	fi
	grep -m 1 'has sci_ready in its enable cone' $(SCI_READY_FAULT)/check.log

# Release 1.3, power recovered at 850 MHz: the grade's sources (eco/eco1/ and grade/1ghz/ on the released
# ones) with lowpower/ applied, in a copy of their own. Every stage is a stage of this Makefile run with
# GRADE=lowpower (lowpower-synth, lowpower-place, lowpower-leakage and so on), in build/lowpower.
LOWPOWER_SRC := $(BUILD)/lowpower/src
LOWPOWER_PATCHES := lowpower/series $(wildcard lowpower/*.patch)
LOWPOWER_MAKE = $(MAKE) --no-print-directory GRADE=lowpower
LOWPOWER_RESULTS := $(BUILD)/lowpower/flow/results/asap7/pscch/leakage
.PHONY: lowpower-src lowpower-checks

lowpower-src: $(LOWPOWER_SRC)/design.json

$(KEYS)/lowpower_src.key: FORCE
	$(call content_key,design.json $(RELEASED_RTL_FILES) $(BENCH_FILES) $$(find tests/cases -type f | sort) $(ECO1_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) scripts/eco_copy.py,lowpower)

$(LOWPOWER_SRC)/design.json: $(KEYS)/lowpower_src.key
	python3 scripts/eco_copy.py eco/$(ECO1) grade/1ghz lowpower $(LOWPOWER_SRC)

lowpower-%: lowpower-src
	$(LOWPOWER_MAKE) $*

# The project's own checks of the revision's final layout: floorplan and scan targets on the placed and the
# final DEF, Vt mix, routing layers and the M7 tracks, clock arrival at the port registers, the four-state
# reset check of the revision's RTL and final netlist, the equivalence proof of that netlist with the RTL,
# the scan shift simulation through every chain, and the clock at the memory pins against release 1.0's
lowpower-checks: lowpower-leakage $(LEAKAGE_RESULTS)/6_final.gds
	$(LOWPOWER_MAKE) closure-checks floorplan-check
	python3 scripts/check_floorplan.py $(LOWPOWER_RESULTS)/6_final.def --config flow/lowpower/config.mk --routed
	$(LOWPOWER_MAKE) xprop XPROP_NETLIST=$(LOWPOWER_RESULTS)/6_final.v
	$(LOWPOWER_MAKE) equivalence-final
	$(LOWPOWER_MAKE) scan-sim SCAN_DEF=$(LOWPOWER_RESULTS)/6_final.def
	$(LOWPOWER_MAKE) layer-faults
	$(MAKE) --no-print-directory memory-clocks

# Release 1.4, spare cells for metal-only fixes: release 1.3's sources, netlist and settings with the spare step in
# the global placement hook. Every stage is a stage of this Makefile run with GRADE=spares (spares-place,
# spares-leakage and so on), in build/spares.
SPARES_MAKE = $(MAKE) --no-print-directory GRADE=spares
SPARES_RESULTS := $(BUILD)/spares/flow/results/asap7/pscch/leakage
SPARES_BASE := $(BUILD)/spares/flow/results/asap7/pscch/base

spares-%: lowpower-src
	$(SPARES_MAKE) $*

# The spare check of a placed or final layout: DEF and database report for the rest, the database for dont_touch
# and supplies
CHECK_SPARES = python3 scripts/check_spares.py $(1) --database $(2) --lef-dir $(KIT_LEF)
SPARE_LAYOUT ?= $(RESULTS)/3_place
SPARE_CHECK_DIR = $(FLOW_DIR)/spare_check
.PHONY: spare-check spares-checks spares-faults spares-ci-flow

spare-check:
	mkdir -p $(SPARE_CHECK_DIR)
	$(call SPARE_DATABASE,$(SPARE_LAYOUT).odb,$(SPARE_CHECK_DIR)/$(notdir $(SPARE_LAYOUT)).spares.txt,$(SPARE_CHECK_DIR)/$(notdir $(SPARE_LAYOUT))_database.log)
	$(call CHECK_SPARES,$(SPARE_LAYOUT).def,$(SPARE_CHECK_DIR)/$(notdir $(SPARE_LAYOUT)).spares.txt) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  > $(SPARE_CHECK_DIR)/$(notdir $(SPARE_LAYOUT)).log || { grep -e '^FAIL' -e 'spare check' $(SPARE_CHECK_DIR)/$(notdir $(SPARE_LAYOUT)).log; exit 1; }
	grep -e 'spare groups' -e 'cover' -e 'used spare' -e 'spare check' $(SPARE_CHECK_DIR)/$(notdir $(SPARE_LAYOUT)).log

# The project's own checks of the revision's final layout: the spare check on the placed and the final layout,
# floorplan and scan targets on both, Vt mix, routing layers and the M7 tracks, clock arrival at the port
# registers, the four-state reset check of the RTL and the final netlist, the equivalence proof of that netlist
# with the RTL, the scan shift simulation through every chain, and the clock at the memory pins
spares-checks: spares-leakage
	$(SPARES_MAKE) spare-check
	$(SPARES_MAKE) spare-check SPARE_LAYOUT=$(SPARES_RESULTS)/6_final
	$(SPARES_MAKE) closure-checks floorplan-check
	python3 scripts/check_floorplan.py $(SPARES_RESULTS)/6_final.def --config flow/spares/config.mk --routed
	$(SPARES_MAKE) xprop XPROP_NETLIST=$(SPARES_RESULTS)/6_final.v
	$(SPARES_MAKE) equivalence-final
	$(SPARES_MAKE) scan-sim SCAN_DEF=$(SPARES_RESULTS)/6_final.def
	$(SPARES_MAKE) layer-faults
	mkdir -p $(BUILD)/spares/memory_clocks
	for corner in SS FF; do \
	  $(call MEMORY_CLOCK_PINS,$(SPARES_RESULTS)/6_final.odb,$(SPARES_RESULTS)/6_final.spef,$$corner,$(BUILD)/spares/memory_clocks/1.4_$$corner.log); \
	done

# The spare check on bad copies of the placed layout, and the floorplan check on copies whose spares no longer
# fit their budget or leave a spare flop off its chain; each must fail with its own message
SPARE_FAULTS := $(BUILD)/spares/spare_faults
SPARE_FAULT_NAMES := group_removed:group.missing input_on_rail:not.on.a.tie flop_off_chain:off.a.chain

spares-faults:
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	$(call SPARE_DATABASE,$(SPARES_BASE)/3_place.odb,$(SPARE_FAULTS)/good.spares.txt,$(SPARE_FAULTS)/good_database.log)
	for entry in $(SPARE_FAULT_NAMES); do \
	  fault=$${entry%%:*}; message=$${entry##*:}; \
	  python3 tests/spares/make_fault.py $$fault $(SPARES_BASE)/3_place.def $(SPARE_FAULTS)/good.spares.txt $(SPARE_FAULTS); \
	  if $(call CHECK_SPARES,$(SPARE_FAULTS)/$$fault.def,$(SPARE_FAULTS)/$$fault.spares.txt) > $(SPARE_FAULTS)/$$fault.log; then \
	    echo "$$fault: the spare check passed a bad layout"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL.*$$message" $(SPARE_FAULTS)/$$fault.log | sed "s/^/$$fault: /"; \
	  rm $(SPARE_FAULTS)/$$fault.def; \
	done
	$(call SPARE_DONT_TOUCH_FAULT,$(SPARES_BASE)/3_place.odb,$(SPARE_FAULTS)/dont_touch_cleared.odb,$(SPARE_FAULTS)/dont_touch_copy.log)
	$(call SPARE_DATABASE,$(SPARE_FAULTS)/dont_touch_cleared.odb,$(SPARE_FAULTS)/dont_touch_cleared.spares.txt,$(SPARE_FAULTS)/dont_touch_database.log)
	if $(call CHECK_SPARES,$(SPARES_BASE)/3_place.def,$(SPARE_FAULTS)/dont_touch_cleared.spares.txt) > $(SPARE_FAULTS)/dont_touch_cleared.log; then \
	  echo "dont_touch_cleared: the spare check passed a bad database"; exit 1; \
	fi
	grep -m 1 '^FAIL.*dont_touch.*wrong: spare' $(SPARE_FAULTS)/dont_touch_cleared.log | sed 's/^/dont_touch_cleared: /'
	rm $(SPARE_FAULTS)/dont_touch_cleared.odb
	python3 tests/spares/floorplan_spares_renamed.py $(SPARES_BASE)/3_place.def $(SPARE_FAULTS)/spares_renamed.def --groups 35
	if python3 scripts/check_floorplan.py $(SPARE_FAULTS)/spares_renamed.def --config flow/spares/config.mk > $(SPARE_FAULTS)/spares_renamed.log; then \
	  echo "spares_renamed: the floorplan check passed spares under their budget"; exit 1; \
	fi
	grep -m 1 '^FAIL spare cells' $(SPARE_FAULTS)/spares_renamed.log | sed 's/^/spares_renamed: /'
	python3 tests/spares/scan_spare_unchained.py $(SPARES_BASE)/3_place.def $(SPARE_FAULTS)/spare_unchained.def
	if python3 scripts/check_floorplan.py $(SPARE_FAULTS)/spare_unchained.def --config flow/spares/config.mk > $(SPARE_FAULTS)/spare_unchained.log; then \
	  echo "spare_unchained: the floorplan check passed a spare flop off its chain"; exit 1; \
	fi
	grep -m 1 '^FAIL every scan flop in a chain' $(SPARE_FAULTS)/spare_unchained.log | sed 's/^/spare_unchained: /'
	rm $(SPARE_FAULTS)/spares_renamed.def $(SPARE_FAULTS)/spare_unchained.def
	@echo "every bad spare layout was caught"

# The spare check's faults of a used list, on a fixed layout with its list, each of which must fail with its own
# message: $(call USED_LIST_FAULTS,DEF,REPORT,LIST,DIR)
USED_LIST_FAULT_NAMES := used_unlisted:used.spare.missing.from.the.list free_listed:listed.spare.still.tied
define USED_LIST_FAULTS
for entry in $(USED_LIST_FAULT_NAMES); do \
	  fault=$${entry%%:*}; message=$${entry##*:}; \
	  python3 tests/spares/used_list_fault.py $$fault $(1) $(3) $(4)/$$fault.txt || exit 1; \
	  if $(call CHECK_SPARES,$(1),$(2)) --used $(4)/$$fault.txt > $(4)/$$fault.log; then \
	    echo "$$fault: the spare check passed a bad used list"; exit 1; \
	  fi; \
	  line=$$(grep -m 1 "^FAIL.*$$message" $(4)/$$fault.log) || { echo "$$fault: failed without its own message"; exit 1; }; \
	  echo "$$fault: $$line"; \
	done
endef

# The spare check with a used list, on a 1.4 layout with an empty list and on a copy of it with one spare NAND2
# taken into use and its list, then that list's two faults
USED_FAULT_LAYOUT ?= $(SPARES_RESULTS)/6_final
USED_SPARE_FAULTS := $(BUILD)/spares/used_spare_faults
.PHONY: used-spare-faults

used-spare-faults:
	rm -rf $(USED_SPARE_FAULTS)
	mkdir -p $(USED_SPARE_FAULTS)
	$(call SPARE_DATABASE,$(USED_FAULT_LAYOUT).odb,$(USED_SPARE_FAULTS)/layout.spares.txt,$(USED_SPARE_FAULTS)/layout_database.log)
	echo '# no spare used' > $(USED_SPARE_FAULTS)/none.txt
	$(call CHECK_SPARES,$(USED_FAULT_LAYOUT).def,$(USED_SPARE_FAULTS)/layout.spares.txt) --used $(USED_SPARE_FAULTS)/none.txt \
	  > $(USED_SPARE_FAULTS)/none.log || { grep -e '^FAIL' -e 'spare check' $(USED_SPARE_FAULTS)/none.log; exit 1; }
	python3 tests/spares/use_spare.py $(USED_FAULT_LAYOUT).def $(USED_SPARE_FAULTS)/layout.spares.txt $(USED_SPARE_FAULTS)
	$(call CHECK_SPARES,$(USED_SPARE_FAULTS)/used_spare.def,$(USED_SPARE_FAULTS)/used_spare.spares.txt) \
	  --used $(USED_SPARE_FAULTS)/used_spare.txt --list $(USED_SPARE_FAULTS)/used_spare.list > $(USED_SPARE_FAULTS)/used_spare.log \
	  || { grep -e '^FAIL' -e 'spare check' $(USED_SPARE_FAULTS)/used_spare.log; exit 1; }
	grep -e 'used spare' -e 'still tied' -e 'spare check' $(USED_SPARE_FAULTS)/used_spare.log
	$(call USED_LIST_FAULTS,$(USED_SPARE_FAULTS)/used_spare.def,$(USED_SPARE_FAULTS)/used_spare.spares.txt,$(USED_SPARE_FAULTS)/used_spare.txt,$(USED_SPARE_FAULTS))
	rm $(USED_SPARE_FAULTS)/used_spare.def
	@echo "every bad used list was caught"

# The revision's flow through placement, with the flow checks, the spare check, the floorplan and scan targets and
# the scan shift simulation on the placed design, and the spare check's faults
spares-ci-flow:
	$(SPARES_MAKE) -j1 place checks floorplan-check spare-check scan-sim
	$(MAKE) --no-print-directory spares-faults
	$(MAKE) --no-print-directory used-spare-faults USED_FAULT_LAYOUT=$(SPARES_BASE)/3_place

# Release 1.5's sources: 1.4's (the released ones with eco/eco1/, grade/1ghz/ and lowpower/, in that order) with
# eco/eco2/ applied, in a copy of their own. Release 1.6 builds on them. The metal-only layout stage of 1.5 on
# 1.4's layout (eco/eco2/layout.tcl, its gate module and checks) is not part of the build; the README names the
# commit at which it runs.
ECO2 := eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/$(ECO2)/series $(wildcard eco/$(ECO2)/*.patch)
.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/design.json

$(KEYS)/eco2_src.key: FORCE
	$(call content_key,design.json $(RELEASED_RTL_FILES) $(BENCH_FILES) $$(find tests/cases -type f | sort) $(ECO1_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) $(ECO2_PATCHES) scripts/eco_copy.py,$(ECO2))

$(ECO2_SRC)/design.json: $(KEYS)/eco2_src.key
	python3 scripts/eco_copy.py eco/$(ECO1) grade/1ghz lowpower eco/$(ECO2) $(ECO2_SRC)

# Release 1.6, the faults of the register port, the sample stream and STATUS mended: release 1.5's sources (the
# released ones with eco/eco1/, grade/1ghz/, lowpower/ and eco/eco2/, in that order) with fixes/ applied, in a
# copy of their own. Every stage is a stage of this Makefile run with GRADE=fixes (fixes-synth, fixes-place,
# fixes-leakage and so on), in build/fixes.
FIXES_SRC := $(BUILD)/fixes/src
FIXES_PATCHES := fixes/series $(wildcard fixes/*.patch)
FIXES_MAKE = $(MAKE) --no-print-directory GRADE=fixes
FIXES_RESULTS := $(BUILD)/fixes/flow/results/asap7/pscch/leakage
FIXES_BASE := $(BUILD)/fixes/flow/results/asap7/pscch/base
.PHONY: fixes-src fixes-checks sources-fixes

fixes-src: $(FIXES_SRC)/design.json

$(KEYS)/fixes_src.key: FORCE
	$(call content_key,design.json $(RELEASED_RTL_FILES) $(BENCH_FILES) $$(find tests/cases -type f | sort) $(ECO1_PATCHES) $(GRADE_PATCHES) $(LOWPOWER_PATCHES) $(ECO2_PATCHES) $(FIXES_PATCHES) scripts/eco_copy.py,fixes)

$(FIXES_SRC)/design.json: $(KEYS)/fixes_src.key
	python3 scripts/eco_copy.py eco/$(ECO1) grade/1ghz lowpower eco/$(ECO2) fixes $(FIXES_SRC)

fixes-%: fixes-src
	$(FIXES_MAKE) $*

# The project's own checks of the revision's final layout: the spare check on the placed and the final layout,
# floorplan and scan targets on both, Vt mix, routing layers and the M7 tracks, clock arrival at the port
# registers, the four-state reset check of the RTL and the final netlist, the equivalence proof of that netlist
# with the RTL, the scan shift simulation through every chain, and the clock at the memory pins. The final
# layout's floorplan check is judged against signoff/pending, where a miss listed with its figure stands open
# and a row whose check passes fails.
fixes-checks: fixes-leakage
	$(FIXES_MAKE) spare-check
	$(FIXES_MAKE) spare-check SPARE_LAYOUT=$(FIXES_RESULTS)/6_final
	$(FIXES_MAKE) closure-checks floorplan-check
	$(FIXES_MAKE) xprop XPROP_NETLIST=$(FIXES_RESULTS)/6_final.v
	$(FIXES_MAKE) equivalence-final
	$(FIXES_MAKE) scan-sim SCAN_DEF=$(FIXES_RESULTS)/6_final.def
	$(FIXES_MAKE) layer-faults
	mkdir -p $(BUILD)/fixes/memory_clocks
	for corner in SS FF; do \
	  $(call MEMORY_CLOCK_PINS,$(FIXES_RESULTS)/6_final.odb,$(FIXES_RESULTS)/6_final.spef,$$corner,$(BUILD)/fixes/memory_clocks/1.6_$$corner.log); \
	done
	status=0; \
	  python3 scripts/check_floorplan.py $(FIXES_RESULTS)/6_final.def --config flow/fixes/config.mk --routed \
	  > $(BUILD)/fixes/final_floorplan.log || status=$$?; \
	  tail -n 1 $(BUILD)/fixes/final_floorplan.log; \
	  python3 scripts/open_item.py check_floorplan $(BUILD)/fixes/final_floorplan.log --status $$status

# Release 1.6's testbench on release 1.5's RTL: the four runs that carry the new parts must fail there, and the
# other eight must pass
FIXES_ON_ECO2 := $(BUILD)/fixes/bench_on_1.5
FIXES_FAILING_RUNS := reset_step arm_points end_of_slot deadline_missed
FIXES_PASSING_RUNS := workload mixed malformed backpressure registers core_reset cfg_reset end_of_slot_reset
.PHONY: fixes-bench-on-1.5 fixes-bench-on-1.5-run

# The run's own settings go to a make of its own, since a target's settings would reach its prerequisites' keys
fixes-bench-on-1.5: $(ECO2_SRC)/design.json $(FIXES_SRC)/design.json
	$(MAKE) --no-print-directory fixes-bench-on-1.5-run BENCH_FILES=$(FIXES_SRC)/tb/pscch_tb.sv \
	  MODEL_FILES="$(wildcard sim/*.sv lowpower/sim/*.sv)" \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')"

fixes-bench-on-1.5-run:
	rm -rf $(FIXES_ON_ECO2)
	mkdir -p $(FIXES_ON_ECO2)
	for run in $(FIXES_FAILING_RUNS); do \
	  $(call SIMULATE,$(FIXES_ON_ECO2)/$$run.log,+test=$$run) || true; \
	  line=$$(grep -m 1 '^BENCH FAIL' $(FIXES_ON_ECO2)/$$run.log) || { echo "$$run: passed on 1.5's RTL"; exit 1; }; \
	  echo "$$run: $$line"; \
	done
	for run in $(FIXES_PASSING_RUNS); do \
	  $(call SIMULATE,$(FIXES_ON_ECO2)/$$run.log,+test=$$run) && [ "$$(tail -n 1 $(FIXES_ON_ECO2)/$$run.log)" = "BENCH PASS" ] \
	    || { echo "$$run: failed on 1.5's RTL, see $(FIXES_ON_ECO2)/$$run.log"; exit 1; }; \
	  echo "$$run: BENCH PASS"; \
	done

# The revision's flow through detailed placement with the checks of ci-flow, and the spare check on the placed
# design
.PHONY: fixes-ci-flow

fixes-ci-flow: fixes-src
	$(FIXES_MAKE) ci-flow
	$(FIXES_MAKE) spare-check

# Release 1.6's wait from taking a sample beat to counting it as dropped: every case within the interface's
# bound, and case D caught by a bound one lower
DROP_WAIT := $(BUILD)/fixes/drop_wait
DROP_WAIT_BOUND := 2569
DROP_WAIT_CASES := A B T D E P Q F:+timeout=27
.PHONY: drop-wait drop-wait-run

drop-wait: $(FIXES_SRC)/design.json
	$(MAKE) --no-print-directory drop-wait-run BENCH_FILES=tests/drop_wait/drop_wait_tb.sv BENCH_TOP=drop_wait_tb \
	  MODEL_FILES="$(wildcard sim/*.sv lowpower/sim/*.sv)" \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(FIXES_SRC)/design.json"))["files"]))')"

drop-wait-run:
	rm -rf $(DROP_WAIT)
	mkdir -p $(DROP_WAIT)
	for entry in $(DROP_WAIT_CASES); do \
	  name=$${entry%%:*}; extra=$$([ "$$entry" = "$$name" ] || echo "$${entry#*:}"); \
	  $(call SIMULATE,$(DROP_WAIT)/$$name.log,+case=$$name +bound=$(DROP_WAIT_BOUND) $$extra) \
	    && grep -m 1 '^DROP WAIT PASS' $(DROP_WAIT)/$$name.log \
	    || { echo "case $$name: not within $(DROP_WAIT_BOUND) cycles, see $(DROP_WAIT)/$$name.log"; exit 1; }; \
	done
	if $(call SIMULATE,$(DROP_WAIT)/D_one_lower.log,+case=D +bound=$$(($(DROP_WAIT_BOUND) - 1))); then \
	  echo "case D passed a bound one lower"; exit 1; \
	fi
	grep -m 1 '^DROP WAIT FAIL.*over the bound' $(DROP_WAIT)/D_one_lower.log | sed 's/^/bound one lower: /'

# Release 1.6's s_axis_tready against the conditions that the interface lists, cycle by cycle, and each
# condition left out, or the timeout's hold-off cut to six cycles, caught
TREADY_RULE := $(BUILD)/fixes/tready_rule
TREADY_RULE_CASES := random:1 random:2 random:3 random:4 sequential:1 sequential:2 sequential:3 sequential:4 \
  corner:1 early_close:1 timeout_fill:1
TREADY_RULE_FAULTS := sequential:four sequential:fill sequential:construction timeout_fill:timeout random:arm \
  sequential:timeout_six
.PHONY: tready-rule tready-rule-run

tready-rule: $(FIXES_SRC)/design.json
	$(MAKE) --no-print-directory tready-rule-run BENCH_FILES=tests/tready_rule/tready_rule_tb.sv BENCH_TOP=tready_rule_tb \
	  MODEL_FILES="$(wildcard sim/*.sv lowpower/sim/*.sv)" \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(FIXES_SRC)/design.json"))["files"]))')"

tready-rule-run:
	rm -rf $(TREADY_RULE)
	mkdir -p $(TREADY_RULE)
	for entry in $(TREADY_RULE_CASES); do \
	  name=$${entry%%:*}; seed=$${entry#*:}; log=$(TREADY_RULE)/$$name.$$seed.log; \
	  $(call SIMULATE,$$log,+case=$$name +seed=$$seed) && grep -m 1 '^TREADY RULE PASS' $$log \
	    || { echo "case $$name seed $$seed: s_axis_tready against the rule failed, see $$log"; exit 1; }; \
	done
	for entry in $(TREADY_RULE_FAULTS); do \
	  name=$${entry%%:*}; left=$${entry#*:}; log=$(TREADY_RULE)/$$name.without_$$left.log; \
	  $(call SIMULATE,$$log,+case=$$name +omit=$$left); \
	  grep -m 1 '^TREADY RULE FAIL.*without' $$log || { echo "case $$name without $$left: not caught, see $$log"; exit 1; }; \
	done

sources-fixes: $(FIXES_SRC)/design.json
	signoff run -j $(THREADS) signoff/pscch_fixes.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources_fixes

# Clock arrival at every memory clock pin and hold and setup at the memory inputs, one corner a session,
# for the 1.0 and the 1.3 final layouts
MEMORY_CLOCKS := $(BUILD)/lowpower/memory_clocks
.PHONY: memory-clocks

memory-clocks: $(LEAKAGE_RESULTS)/6_final.gds
	mkdir -p $(MEMORY_CLOCKS)
	for corner in SS FF; do \
	  $(call MEMORY_CLOCK_PINS,$(LEAKAGE_RESULTS)/6_final.odb,$(LEAKAGE_RESULTS)/6_final.spef,$$corner,$(MEMORY_CLOCKS)/1.0_$$corner.log); \
	  $(call MEMORY_CLOCK_PINS,$(LOWPOWER_RESULTS)/6_final.odb,$(LOWPOWER_RESULTS)/6_final.spef,$$corner,$(MEMORY_CLOCKS)/1.3_$$corner.log); \
	done

# The power report by part on a small stand-in for a sign-off run, and on three bad copies of it, each of
# which must fail with its own message
POWER_FAULTS := $(BUILD)/power_by_part
POWER_FAULT_NAMES := missing_row:add.up unparsed_line:does.not.parse missing_pin:memory.clock.pins
.PHONY: power-report-faults memory-gate-fault

power-report-faults:
	rm -rf $(POWER_FAULTS)
	python3 tests/power_by_part/make_run.py $(POWER_FAULTS)/good
	python3 scripts/power_by_part.py $(POWER_FAULTS)/good --limits signoff/pscch_lowpower.limits.toml > $(POWER_FAULTS)/good.log
	for entry in $(POWER_FAULT_NAMES); do \
	  fault=$${entry%%:*}; message=$${entry##*:}; \
	  python3 tests/power_by_part/make_run.py $(POWER_FAULTS)/$$fault --fault $$fault; \
	  if python3 scripts/power_by_part.py $(POWER_FAULTS)/$$fault --limits signoff/pscch_lowpower.limits.toml > $(POWER_FAULTS)/$$fault.log; then \
	    echo "$$fault: the power report passed a bad run"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL: .*$$message" $(POWER_FAULTS)/$$fault.log | sed "s/^/$$fault: /"; \
	done

# 1.3's memory clock step on 1.0's placed layout, whose memory pins have no gate of their own: it must stop
memory-gate-fault: $(RESULTS)/$(PLACED_STAGE).odb
	$(call MEMORY_GATE_FAULT,$(RESULTS)/$(PLACED_STAGE).odb,$(FLOW_DIR)/memory_gate_fault.log)

# Layout pictures for the README and run records: the whole 1.1 to 1.5 layouts, the spare groups of 1.4, the spares
# that 1.5 uses and the cells of the ECO's corner beside the output queue
PICTURE = QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) IMAGE_FILE=$(2) RESOLUTION=$(3) $(4) \
	openroad -exit -no_splash scripts/layout_picture.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
.PHONY: pictures

pictures: $(ECO1_RESULTS)/6_final.gds grade-leakage lowpower-leakage spares-leakage fixes-leakage
	mkdir -p $(BUILD)/pictures
	$(call PICTURE,$(FIXES_RESULTS)/6_final.def,$(BUILD)/pictures/layout_1.6.png,0.375)
	$(call PICTURE,$(SPARES_RESULTS)/6_final.def,$(BUILD)/pictures/layout_1.4.png,0.375)
	python3 scripts/eco_picture.py $(SPARES_RESULTS)/6_final.def $(BUILD)/pictures/spares_1.4.png --lef-dir $(KIT_LEF) \
	  --area 0 0 231.984 155.52 --prefix spare_ --pixels 1400 --grow 1.5
	python3 scripts/eco_picture.py $(SPARES_BASE)/3_place.def $(BUILD)/pictures/spares_placed_1.4.png --lef-dir $(KIT_LEF) \
	  --area 0 0 231.984 155.52 --prefix spare_ --pixels 1400 --grow 1.5
	$(call PICTURE,$(LOWPOWER_RESULTS)/6_final.def,$(BUILD)/pictures/layout_1.3.png,0.375)
	$(call PICTURE,$(ECO1_RESULTS)/6_final.def,$(BUILD)/pictures/layout_1.1.png,0.375)
	$(call PICTURE,$(GRADE_RESULTS)/6_final.def,$(BUILD)/pictures/layout_1.2.png,0.375)
	python3 scripts/eco_picture.py $(ECO1_RESULTS)/6_final.def $(BUILD)/pictures/eco1_cells.png --lef-dir $(KIT_LEF) \
	  --area 196 12 232 48

# Model tests
model-tests:
	python3 -m pytest -q -p no:cacheprovider tests/model

# Sign-off checks of the sources: lock, design, testbench, coverage and mutants, for the released
# design and for the patched copy of ECO 1
sources:
	signoff run -j $(THREADS) signoff/pscch.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources

sources-eco1: $(ECO1_SRC)/design.json
	signoff run -j $(THREADS) signoff/pscch_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources_eco1

sources-1ghz: $(GRADE_SRC)/design.json
	signoff run -j $(THREADS) signoff/pscch_1ghz.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources_1ghz

sources-lowpower: $(LOWPOWER_SRC)/design.json
	signoff run -j $(THREADS) signoff/pscch_lowpower.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/sources_lowpower

# Floorplan and scan targets on the legalized placement
floorplan-check: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def --config $(LAYOUT_CONFIG)

# The floorplan and routing-layer checks on a copy of the placement with the grid's stacks moved
# onto reserved M7 tracks, and on small DEFs with such faults; each must fail
LAYER_FAULTS := $(FLOW_DIR)/layer_faults
.PHONY: layer-faults

layer-faults: $(RESULTS)/3_place.odb
	rm -rf $(LAYER_FAULTS)
	mkdir -p $(LAYER_FAULTS)
	python3 tests/faults/stack_on_reserved_track.py $(RESULTS)/3_place.def $(LAYER_FAULTS)/stack_on_reserved_track.def
	! python3 scripts/check_floorplan.py $(LAYER_FAULTS)/stack_on_reserved_track.def --config flow/config.mk > $(LAYER_FAULTS)/floorplan.log
	grep '^FAIL no supply shape on a reserved M7 track' $(LAYER_FAULTS)/floorplan.log
	for layout in $(LAYER_FAULTS)/stack_on_reserved_track.def tests/faults/routing_layers_power_stack.def tests/faults/routing_layers_reserved_track.def; do \
	  ! python3 scripts/check_routing_layers.py --tech-lef $(VIEW_TECH_LEF) $$layout > $(LAYER_FAULTS)/routing.log || exit 1; \
	  grep -m 1 '^FAIL' $(LAYER_FAULTS)/routing.log; \
	done
	rm $(LAYER_FAULTS)/stack_on_reserved_track.def
	@echo "every bad layout was caught"

# Continuous integration: the sources' sign-off checks of 1.0, 1.1, the 1 GHz grade, release 1.3 and release 1.6
# beside the flows of 1.0, the grade, 1.3 and 1.6 through global placement and their checks, which share no
# files, so the nine run at once. Then 1.3's own faults, 1.6's testbench on 1.5's RTL, the open-item judge's
# faults and the drop counters' wait, and last release 1.4, which starts from 1.3's stages, with the spare
# check's faults.
ci: rtl model-tests grade-src lowpower-src fixes-src
	$(MAKE) lowpower-rtl
	$(MAKE) -j9 sources sources-eco1 sources-1ghz sources-lowpower sources-fixes ci-flow grade-ci-flow lowpower-ci-flow \
	  fixes-ci-flow
	$(MAKE) power-report-faults memory-gate-fault fixes-bench-on-1.5 open-item-faults drop-wait tready-rule
	$(MAKE) spares-ci-flow

ci-flow:
	$(MAKE) -j1 checks floorplan-check layer-faults equivalence early xprop scan-sim

# Full sign-off on the final layout, after the project's own checks of it and the hand-off views,
# which sign-off compares with the committed ones
signoff: signoff-layouts closure-checks floorplan-check xprop views
	$(MAKE) views-check
	$(MAKE) layer-faults
	$(MAKE) equivalence-final
	$(MAKE) scan-sim SCAN_DEF=$(LEAKAGE_RESULTS)/6_final.def
	status=0; \
	$(MAKE) -k -j5 eco1-checks grade-checks lowpower-checks spares-checks fixes-checks || status=1; \
	$(MAKE) -k $(SIGNOFF_JOBS) signoff-released signoff-eco1 signoff-1ghz signoff-lowpower signoff-spares signoff-fixes || status=1; \
	if [ -s signoff/pending ]; then echo "Not signed off while signoff/pending lists open items:"; cat signoff/pending; fi; \
	exit $$status

# The open-item judge on a listed miss and on bad cases, each of which must fail
.PHONY: open-item-faults

open-item-faults:
	python3 tests/open_item/faults.py

# The final layouts of 1.0, the grade, 1.3 and 1.6 share no files, so they are built side by side, and 1.4, which
# starts from 1.3's stages, after them.
.PHONY: signoff-layouts

signoff-layouts:
	$(MAKE) --no-print-directory -j4 $(LEAKAGE_RESULTS)/6_final.gds grade-leakage lowpower-leakage fixes-leakage
	$(MAKE) --no-print-directory spares-leakage

# The configurations write to folders of their own, so three runs go side by side (about 29 GB together), except
# when they record: each would then write runs/signoff.csv.
SIGNOFF_JOBS = $(if $(findstring --record,$(SIGNOFF_FLAGS)),-j1,-j3)
.PHONY: signoff-released signoff-eco1 signoff-1ghz signoff-lowpower signoff-spares signoff-fixes

signoff-released:
	signoff run -j $(THREADS) signoff/pscch.toml $(SIGNOFF_FLAGS)

signoff-eco1: $(ECO1_SYNTH_NETLIST)
	signoff run -j $(THREADS) signoff/pscch_eco1.toml $(SIGNOFF_FLAGS)

signoff-1ghz: grade-synth
	signoff run -j $(THREADS) signoff/pscch_1ghz.toml $(SIGNOFF_FLAGS)

signoff-lowpower: lowpower-synth
	signoff run -j $(THREADS) signoff/pscch_lowpower.toml $(SIGNOFF_FLAGS)

signoff-spares: lowpower-synth
	signoff run -j $(THREADS) signoff/pscch_spares.toml $(SIGNOFF_FLAGS)

signoff-fixes: fixes-synth
	signoff run -j $(THREADS) signoff/pscch_fixes.toml $(SIGNOFF_FLAGS)

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
