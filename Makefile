TOP = detmold_tpu
THREADS = 8
SIGNOFF_CONFIG = signoff/detmold_tpu_1_4.toml

empty :=
space := $(empty) $(empty)
comma := ,

# SOURCES
# design.json holds the file lists, so the bench and sign-off read the same.
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])

KIT = $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_DIR = build/synth/macros
MACRO_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(MACRO_DIR)/$(name)_TT_1p8V_25C.lib)
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(MACRO_DIR)/$(name).lef)

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# is redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts route final eco power-sources clock-report check-placed check-floorplan bench skew-test early early-synth ci ci-signoff signoff validate clean FORCE
all: synth

# The netlist that the equivalence check compares with the RTL; a later stage
# can name another on the command line.
EQ_NETLIST ?= build/flow/placed.v

include tools/tools.mk

# MACRO VIEWS
build/synth/macros.sha: scripts/macro_views.tcl FORCE
	$(stamp)

$(MACRO_LIBS) $(MACRO_LEFS) &: build/synth/macros.sha
	tclsh scripts/macro_views.tcl $(MACRO_DIR)

# SYNTHESIS
build/synth/inputs.sha: design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl scripts/macro_views.tcl FORCE
	$(stamp)

build/synth/$(TOP).v build/synth/$(TOP).sdc &: build/synth/inputs.sha $(MACRO_LIBS) $(MACRO_LEFS)
	$(SYNTH_RUN) build/synth constraints/func.sdc $(RTL_FILES) > build/synth/synth.log 2>&1 \
	  || (tail -20 build/synth/synth.log; exit 1)
	cp constraints/func.sdc build/synth/$(TOP).sdc

build/synth/cells.txt: build/synth/$(TOP).v scripts/count_cells.py
	python3 scripts/count_cells.py $< --top $(TOP) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_LIBS)) > $@

synth: build/synth/$(TOP).v build/synth/cells.txt
	@cat build/synth/cells.txt

# LAYOUT
# The stock flow takes the netlist as it is. Its own synthesis targets are
# marked old with -o, since otherwise every call would redo them.
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/base
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/build/synth/$(TOP).v \
  SDC_FILE=$(CURDIR)/build/synth/$(TOP).sdc \
  SRAM_LIB_DIR=$(CURDIR)/$(MACRO_DIR) \
  ADDITIONAL_LEFS="$(addprefix $(CURDIR)/,$(MACRO_LEFS))" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The stock flow sees neither a new netlist (its own synthesis is marked old)
# nor edited hooks, so when the content of either changes every later stage
# is removed and built again.
$(FLOW_WORK)/inputs.sha: flow/config.mk $(wildcard flow/*.tcl flow/*.py) FORCE
	$(stamp)

$(FLOW_RESULTS)/1_2_yosys.v: build/synth/$(TOP).v build/synth/$(TOP).sdc $(FLOW_WORK)/inputs.sha
	mkdir -p $(@D)
	rm -rf $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_* $(FLOW_WORK)/results/sky130hd/$(TOP)/eco
	cp build/synth/$(TOP).v $@
	cp build/synth/$(TOP).sdc $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/power_sources.toml $(FLOW_WORK)/

build/flow/placed.def: place
	DEF_SOURCE_ODB=$(FLOW_RESULTS)/3_place.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl

# The last netlist of the placed flow, for the equivalence check.
build/flow/placed.v: place
	DEF_SOURCE_ODB=$(FLOW_RESULTS)/3_place.odb VERILOG_OUTPUT=$@ $(PNR_SCRIPT_RUN) scripts/export_verilog.tcl

# PLACED CHECKS
# Placement legality and supply connectivity of the placed database, and the
# floorplan and scan targets of the placed DEF.
check-placed: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(PNR_SCRIPT_RUN) flow/check_placed.tcl > build/flow/check_placed.log 2>&1 \
	  || (tail -20 build/flow/check_placed.log; exit 1)
	tail -1 build/flow/check_placed.log

check-floorplan: build/flow/placed.def
	python3 scripts/check_floorplan.py --def build/flow/placed.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	  --config flow/config.mk --chains build/flow/scan_chains.txt

# CLOCK TREE, ROUTING AND FINAL VIEWS
cts: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) cts

route: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) route

FINAL_PICTURE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix $(CURDIR)/,$(MACRO_LEFS))

final: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) finish
	DEF_SOURCE_ODB=$(FLOW_RESULTS)/6_final.odb DEF_OUTPUT=$(FLOW_WORK)/final.def $(PNR_SCRIPT_RUN) flow/export_def.tcl
	klayout -zz -rd gds=$(FLOW_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$(FLOW_WORK)/final.def PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(FLOW_WORK)/final.png QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl


# HOLD ECO IN SHIFT
# The flow repairs hold in func alone. One scripted round on the routed
# database repairs shift hold, and the stock flow's last steps report and
# stream the result as a variant of its own.
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/eco
ECO_OBJECTS = $(FLOW_WORK)/objects/sky130hd/$(TOP)/eco
FAST_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane

EXTRACT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(addprefix $(CURDIR)/,$(MACRO_LEFS))

# One ECO round: the layout is written as DEF and extracted at both corners
# as sign-off extracts it, and the round repairs against those parasitics.
# $(1) is the input database, $(2) the output and $(3) the round's name.
define eco_round
	DEF_SOURCE_ODB=$(1) DEF_OUTPUT=$(ECO_OBJECTS)/$(3).def $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(ECO_OBJECTS)/$(3)_def.log 2>&1
	for corner in slow fast; do \
	  rules=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$( [ $$corner = slow ] && echo max || echo min ).calibre; \
	  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(ECO_OBJECTS)/$(3).def EXTRACT_RULES=$$rules \
	    EXTRACT_SPEF=$(ECO_OBJECTS)/$(3)_$$corner.spef \
	    openroad -exit -no_init flow/extract_parasitics.tcl > $(ECO_OBJECTS)/$(3)_$$corner.log 2>&1 & \
	done; wait
	test -s $(ECO_OBJECTS)/$(3)_slow.spef && test -s $(ECO_OBJECTS)/$(3)_fast.spef
	ECO_INPUT_ODB=$(1) ECO_OUTPUT_ODB=$(2) ECO_WORK_DIR=$(ECO_OBJECTS) \
	  ECO_SLOW_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" ECO_FAST_LIBS="$(FAST_LIB) $(MACRO_LIBS)" \
	  ECO_SPEF_SLOW=$(ECO_OBJECTS)/$(3)_slow.spef ECO_SPEF_FAST=$(ECO_OBJECTS)/$(3)_fast.spef \
	  ECO_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_SDC=constraints/shift.sdc ECO_HOLD_MARGIN=0.05 \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(PNR_SCRIPT_RUN) flow/eco_shift_hold.tcl > $(FLOW_WORK)/eco_$(3).log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/eco_$(3).log; exit 1)
	grep FLW-0062 $(FLOW_WORK)/eco_$(3).log
endef

# The second round sees the wires of the first, the router's antenna-load
# gates among them, and the repairs of the first round.
eco: final
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS)
	$(call eco_round,$(FLOW_RESULTS)/6_final.odb,$(ECO_OBJECTS)/round1.odb,round1)
	$(call eco_round,$(ECO_OBJECTS)/round1.odb,$(ECO_RESULTS)/6_1_fill.odb,round2)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	DEF_SOURCE_ODB=$(ECO_RESULTS)/6_final.odb DEF_OUTPUT=$(FLOW_WORK)/final.def $(PNR_SCRIPT_RUN) flow/export_def.tcl
	klayout -zz -rd gds=$(ECO_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$(FLOW_WORK)/final.def PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(FLOW_WORK)/final.png QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl

# The IR feed points of the sign-off configuration, from the layout's met5
# strap ends. The file is committed, since the outline is fixed.
power-sources:
	{ echo "# Written by flow/power_sources.tcl from the routed layout: the met5 strap ends"; \
	  echo "# at the east and west die edges, where the MCU grid continues."; \
	  echo "[power]"; cat $(FLOW_RESULTS)/power_sources.toml; } > signoff/power_sources.toml

# Insertion delay and skew per domain and corner in both modes.
CLOCK_REPORT_ENV = CELL_LIB_SS=$(SLOW_LIB) \
  CELL_LIB_TT=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  CELL_LIB_FF=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  MACRO_LIBS="$(MACRO_LIBS)" \
  LEF_FILES="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)" \
  SET_RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
  RC_RULES_SS=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  RC_RULES_TT=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  RC_RULES_FF=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

CLOCK_DEF_FILE = $(FLOW_WORK)/final.def
CLOCK_SDC_DIR = constraints
CLOCK_OUT_DIR = $(FLOW_WORK)
CLOCK_MODES = func shift
clock-report:
	@failed=0; for mode in $(CLOCK_MODES); do \
	  $(CLOCK_REPORT_ENV) CLOCK_MODE=$$mode CLOCK_DEF=$(CLOCK_DEF_FILE) \
	    CLOCK_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CLOCK_REPORT=$(CLOCK_OUT_DIR)/clock_$$mode.txt \
	    openroad -exit -no_init scripts/clock_report.tcl > $(CLOCK_OUT_DIR)/clock_$$mode.log 2>&1 || failed=1; \
	  cat $(CLOCK_OUT_DIR)/clock_$$mode.txt; \
	done; test $$failed -eq 0

# BENCH
# Verilator build of the testbench with the SRAM models and the kit's cell
# models, then every run that design.json lists.
CELL_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_DIR = build/bench
BENCH_PERIOD = 12.658
BENCH_RUNS := $(call design_list,[p[1:] for p in d["bench"]["plusargs"]])
bench: $(BENCH_FILES) $(RTL_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) $(CELL_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) +$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$${run#test=}.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$${run#test=}.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$${run#test=}.log; \
	  then echo "PASS $$run"; else echo "FAIL $$run"; failed=$$((failed + 1)); fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$${run#test=}.log || true; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# TIME-BASE RESET WITH A LATE VALID FLAG
# The bench's reset_tb_skew run under a top that delays the time-valid flag
# by 3 ns on its way to the core's synchronizer, as wire and reset-tree
# delays may in silicon. The bench reaches nothing inside the design itself,
# so this run stays out of its list. Without the delay no core edge sees the
# late flag and the run fails.
SKEW_DIR = build/skew
skew-test: $(BENCH_FILES) $(RTL_FILES) tests/timebase/tb_valid_skew.sv
	mkdir -p $(SKEW_DIR)
	verilator --binary --timing -j $(THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module tb_valid_skew -Mdir $(SKEW_DIR)/obj \
	  $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) tests/timebase/tb_valid_skew.sv $(CELL_MODELS) > $(SKEW_DIR)/build.log 2>&1 \
	  || (tail -30 $(SKEW_DIR)/build.log; exit 1)
	$(SKEW_DIR)/obj/Vtb_valid_skew +test=reset_tb_skew +period_ns=$(BENCH_PERIOD) > $(SKEW_DIR)/reset_tb_skew.log 2>&1; \
	  grep -E '^time-base reset|BENCH' $(SKEW_DIR)/reset_tb_skew.log; \
	  grep -q '^BENCH PASS' $(SKEW_DIR)/reset_tb_skew.log && ! grep -q 'BENCH FAIL' $(SKEW_DIR)/reset_tb_skew.log

# SIGN-OFF
validate:
	signoff validate $(SIGNOFF_CONFIG)

early-synth: build/synth/$(TOP).v $(MACRO_LIBS) $(MACRO_LEFS)
	signoff run $(SIGNOFF_CONFIG) --early build/synth/$(TOP).v --out build/signoff/early-synth

early: build/flow/placed.def $(MACRO_LIBS) $(MACRO_LEFS)
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.def --out build/signoff/early

# CONTINUOUS INTEGRATION
# Sign-off of release 1.4's sources, bench, mutants and coverage, the bench's
# time-base reset run with the late valid flag, then synthesis, the flow through placement with its checks, early sign-off of
# the placed layout, and equivalence of the placed netlist with the RTL.
# Then the 90 MHz grade's bench and early sign-off.
ci: ci-signoff skew-test synth check-placed early check-floorplan equivalence grade90-ci

ci-signoff: $(MACRO_LIBS) $(MACRO_LEFS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# The whole sign-off run of each level's current release on its final
# layout, release 1.4 of the 79 MHz grade and release 2.2 of the 90 MHz
# grade, each followed by the project's own checks of what it does not
# measure. Each miss stands in signoff/pending.
signoff:
	@status=0; $(MAKE) signoff-1.4 || status=1; $(MAKE) signoff-2.2 || status=1; exit $$status

clean:
	rm -rf build/synth build/signoff
# PROJECT CHECKS
CHECK_DIR = build/checks
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
FINAL_SDC = $(ECO_RESULTS)/6_final.sdc
FINAL_DEF = $(FLOW_WORK)/final.def
CHAIN_FILE = $(FLOW_RESULTS)/scan_chains.txt
SRAM_MODELS = model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.sv model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv
XCHECK_NETLIST = $(SCAN_NETLIST)
SCAN_NETLIST = $(CHECK_DIR)/final.v
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef

.PHONY: hold-report xcheck scan-shift size-report

HOLD_CAPTURE_PATTERN = ^$$
hold-report: $(MACRO_LIBS)
	mkdir -p $(CHECK_DIR)
	HOLD_ODB=$(FINAL_ODB) HOLD_SDC=$(FINAL_SDC) HOLD_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" HOLD_CAPTURE_PATTERN='$(HOLD_CAPTURE_PATTERN)' \
	  $(PNR_SCRIPT_RUN) scripts/hold_fix_report.tcl > $(CHECK_DIR)/hold_fix.log 2>&1; \
	  status=$$?; sed -n '/^class/,$$p;/^FAIL/p' $(CHECK_DIR)/hold_fix.log; exit $$status

xcheck: $(XCHECK_NETLIST)
	mkdir -p $(CHECK_DIR)
	$(NETLIST_SIM) --top tb_xcheck $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_NETLIST) tests/xcheck/tb_xcheck.sv \
	  > $(CHECK_DIR)/xcheck.log 2>&1 || (grep -E 'FAIL|ERROR|error' $(CHECK_DIR)/xcheck.log | head -40; exit 1)
	grep -E '^xcheck:' $(CHECK_DIR)/xcheck.log
	grep -q '^PASS xcheck' $(CHECK_DIR)/xcheck.log

$(SCAN_NETLIST): $(FINAL_ODB)
	mkdir -p $(@D)
	DEF_SOURCE_ODB=$< VERILOG_OUTPUT=$@ $(PNR_SCRIPT_RUN) scripts/export_verilog.tcl > $(CHECK_DIR)/final_v.log 2>&1

scan-shift: $(SCAN_NETLIST) $(CHAIN_FILE)
	python3 scripts/scan_lengths.py $(CHAIN_FILE) --chains 16 --output $(CHECK_DIR)/scan_lengths.hex
	$(NETLIST_SIM) --top tb_scan_shift $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan/tb_scan_shift.sv \
	  +lengths=$(CHECK_DIR)/scan_lengths.hex > $(CHECK_DIR)/scan_shift.log 2>&1 \
	  || (grep -E 'FAIL|ERROR|error|^chain' $(CHECK_DIR)/scan_shift.log | head -60; exit 1)
	grep -E '^chain|^PASS' $(CHECK_DIR)/scan_shift.log
	grep -q '^PASS scan shift' $(CHECK_DIR)/scan_shift.log

SIZE_NETLIST = build/synth/$(TOP).v
size-report: $(SIZE_NETLIST) $(MACRO_LEFS)
	python3 scripts/size_report.py --def $(FINAL_DEF) --netlist $(SIZE_NETLIST) \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	  $(addprefix --lef ,$(MACRO_LEFS))

include scripts/views/views.mk
include grade90/grade90.mk
include eco/release.mk
