# 90 MHZ GRADE
# The same block at CORE_CLK 11.111 ns and HCLK 22.222 ns, in the 79 MHz
# grade's outline and pin positions. Its RTL is the 79 MHz grade's with the
# AHB slave of grade90/rtl in place of that grade's, its constraints are
# grade90/constraints, and its bench is the project's. It is laid out from
# synthesis of its own.
GRADE90_DIR = build/grade90
GRADE90_DESIGN = grade90/design.json
GRADE90_SDC_DIR = grade90/constraints
GRADE90_SDC = $(GRADE90_SDC_DIR)/func.sdc
GRADE90_THREADS = 4
SIGNOFF_CONFIG_90 = signoff/detmold_tpu_90_2_2.toml
grade90_list = $(shell python3 -c 'import json; d = json.load(open("$(GRADE90_DESIGN)")); print(" ".join($(1)))')
GRADE90_RTL_FILES := $(call grade90_list,d["files"])
GRADE90_BENCH = tb/tpu_tb.sv
GRADE90_SYNTH = $(GRADE90_DIR)/synth/$(TOP).v

.PHONY: grade90-synth grade90-place grade90-cts grade90-grt grade90-route grade90-final \
  grade90-eco grade90-timing grade90-clock-report grade90-bench grade90-skew-test grade90-checks grade90-views grade90-early-synth grade90-early grade90-ci grade90-crossing-margins crossing-margins

# BENCH
# Verilator build of the bench on the grade's RTL, every listed run at both
# grades' core periods.
grade90-bench: $(GRADE90_BENCH)
	@failed=0; for period in 11.111 12.658; do \
	  $(MAKE) --no-print-directory bench BENCH_DIR=$(GRADE90_DIR)/bench_$$period RTL_FILES="$(GRADE90_RTL_FILES)" \
	    BENCH_FILES="$(call grade90_list,d["bench"]["files"])" BENCH_PERIOD=$$period \
	    BENCH_RUNS="$(call grade90_list,[p[1:] for p in d["bench"]["plusargs"]])" || failed=1; \
	done; test $$failed -eq 0

# The time-base reset run with the late valid flag, on the grade's RTL.
grade90-skew-test:
	$(MAKE) --no-print-directory skew-test RTL_FILES="$(GRADE90_RTL_FILES)" BENCH_PERIOD=11.111 \
	  SKEW_DIR=$(GRADE90_DIR)/skew

# SYNTHESIS
$(GRADE90_DIR)/synth.sha: $(GRADE90_DESIGN) $(GRADE90_RTL_FILES) $(GRADE90_SDC) tools/synth.tcl FORCE
	$(stamp)

$(GRADE90_SYNTH): $(GRADE90_DIR)/synth.sha $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(MACRO_DIR) $(@D)/macros
	$(SYNTH_RUN) $(@D) $(GRADE90_SDC) $(GRADE90_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	cp $(GRADE90_SDC) $(@D)/$(TOP).sdc

grade90-synth: $(GRADE90_SYNTH)

# LAYOUT
# The stock flow with the grade's configuration, which takes the project's
# hooks and changes what the grade needs.
GRADE90_VARIANT = base
GRADE90_CONFIG = grade90/config.mk
GRADE90_FLOW_WORK = $(CURDIR)/$(GRADE90_DIR)/flow
GRADE90_RESULTS = $(GRADE90_FLOW_WORK)/results/sky130hd/$(TOP)/$(GRADE90_VARIANT)
GRADE90_FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(GRADE90_CONFIG) \
  WORK_HOME=$(GRADE90_FLOW_WORK) \
  FLOW_VARIANT=$(GRADE90_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(GRADE90_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(GRADE90_SYNTH) \
  SDC_FILE=$(CURDIR)/$(GRADE90_DIR)/synth/$(TOP).sdc \
  SRAM_LIB_DIR=$(CURDIR)/$(MACRO_DIR) \
  ADDITIONAL_LEFS="$(addprefix $(CURDIR)/,$(MACRO_LEFS))" \
  -o $(GRADE90_RESULTS)/1_2_yosys.v -o $(GRADE90_RESULTS)/1_2_yosys.sdc

# The flow's hooks and the grade's own, which its configuration names.
$(GRADE90_FLOW_WORK)/inputs.sha: $(wildcard flow/*.tcl flow/*.py) $(GRADE90_CONFIG) $(wildcard grade90/flow/*.tcl) FORCE
	$(stamp)

$(GRADE90_RESULTS)/1_2_yosys.v: $(GRADE90_SYNTH) $(GRADE90_FLOW_WORK)/inputs.sha
	mkdir -p $(@D)
	rm -rf $(GRADE90_RESULTS)/1_synth.* $(GRADE90_RESULTS)/[2-6]_* $(GRADE90_FLOW_WORK)/results/sky130hd/$(TOP)/eco
	cp $(GRADE90_SYNTH) $@
	cp $(GRADE90_DIR)/synth/$(TOP).sdc $(GRADE90_RESULTS)/1_2_yosys.sdc

grade90-place: $(GRADE90_RESULTS)/1_2_yosys.v
	$(GRADE90_FLOW_MAKE) place
	DEF_SOURCE_ODB=$(GRADE90_RESULTS)/3_place.odb DEF_OUTPUT=$(GRADE90_DIR)/placed.def $(PNR_SCRIPT_RUN) flow/export_def.tcl
	DEF_SOURCE_ODB=$(GRADE90_RESULTS)/3_place.odb VERILOG_OUTPUT=$(GRADE90_DIR)/placed.v $(PNR_SCRIPT_RUN) scripts/export_verilog.tcl

grade90-cts: grade90-place
	$(GRADE90_FLOW_MAKE) cts
	DEF_SOURCE_ODB=$(GRADE90_RESULTS)/4_cts.odb DEF_OUTPUT=$(GRADE90_DIR)/cts.def $(PNR_SCRIPT_RUN) flow/export_def.tcl

grade90-grt: grade90-cts
	$(GRADE90_FLOW_MAKE) grt
	DEF_SOURCE_ODB=$(GRADE90_RESULTS)/5_1_grt.odb DEF_OUTPUT=$(GRADE90_DIR)/grt.def $(PNR_SCRIPT_RUN) flow/export_def.tcl

grade90-route: grade90-grt
	$(GRADE90_FLOW_MAKE) route

$(GRADE90_RESULTS)/6_final.odb: $(GRADE90_RESULTS)/1_2_yosys.v
	$(GRADE90_FLOW_MAKE) finish
	DEF_SOURCE_ODB=$@ DEF_OUTPUT=$(GRADE90_DIR)/routed.def $(PNR_SCRIPT_RUN) flow/export_def.tcl

grade90-final: $(GRADE90_RESULTS)/6_final.odb

# TIMING AT GLOBAL ROUTE
# Slow corner with the modes' derates and uncertainty, on the global
# router's parasitics, by path class.
GRADE90_MODES = func shift capture
grade90-timing: $(MACRO_LIBS)
	@failed=0; for mode in $(GRADE90_MODES); do \
	  mkdir -p $(GRADE90_DIR)/timing/$$mode; \
	  TIMING_MODE=$$mode TIMING_ODB=$(GRADE90_RESULTS)/5_1_grt.odb TIMING_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" \
	    TIMING_SDC=$(GRADE90_SDC_DIR)/$$mode.sdc TIMING_OUT=$(GRADE90_DIR)/timing/$$mode \
	    SET_RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    $(PNR_SCRIPT_RUN) grade90/trial_timing.tcl > $(GRADE90_DIR)/timing/$$mode.log 2>&1 || failed=1; \
	  echo "$$mode:"; cat $(GRADE90_DIR)/timing/$$mode/summary.txt; \
	done; test $$failed -eq 0

# Insertion and skew per tree at ss, tt and ff in the three modes, from the
# final layout's wires, or from placement for a DEF without them.
GRADE90_CLOCK_DEF = $(GRADE90_FINAL_DEF)
grade90-clock-report: $(MACRO_LIBS)
	mkdir -p $(GRADE90_DIR)/clocks
	$(MAKE) clock-report CLOCK_MODES="$(GRADE90_MODES)" CLOCK_DEF_FILE=$(GRADE90_CLOCK_DEF) \
	  CLOCK_SDC_DIR=$(GRADE90_SDC_DIR) CLOCK_OUT_DIR=$(GRADE90_DIR)/clocks

# EARLY SIGN-OFF
grade90-early-synth: $(GRADE90_SYNTH) $(GRADE90_BENCH) $(MACRO_LIBS) $(MACRO_LEFS)
	signoff run $(SIGNOFF_CONFIG_90) --early $(GRADE90_SYNTH) --out $(GRADE90_DIR)/signoff_early_synth -j $(GRADE90_THREADS)

grade90-early: grade90-place $(GRADE90_BENCH) $(MACRO_LIBS) $(MACRO_LEFS)
	signoff run $(SIGNOFF_CONFIG_90) --early $(GRADE90_DIR)/placed.def --out $(GRADE90_DIR)/signoff_early -j $(GRADE90_THREADS)

# CONTINUOUS INTEGRATION
# The bench at the grade's clocks as sign-off runs it, the lockstep
# comparison of the AHB slaves, then the flow through placement, early
# sign-off of the placed layout and equivalence of its netlist with the RTL.
grade90-ci: $(GRADE90_BENCH) grade90-ready-compare grade90-ready-broken grade90-early grade90-skew-test
	signoff run $(SIGNOFF_CONFIG_90) --only lock,design,bench --out $(GRADE90_DIR)/signoff_ci -j $(GRADE90_THREADS)
	$(MAKE) grade90-equivalence EQ_NETLIST=$(GRADE90_DIR)/placed.v

include grade90/checks.mk

# ECO STAGE
# Scripted rounds on the routed database, each against parasitics extracted
# as sign-off extracts them. The first repairs slew, setup and hold in the
# functional mode, the second hold in shift, each with a margin of 0.05 ns,
# and the last what the final layout's readings still find. Only changed
# nets are routed again, and antennas are repaired after it.
GRADE90_ECO_VARIANT = eco
GRADE90_ECO_RESULTS = $(GRADE90_FLOW_WORK)/results/sky130hd/$(TOP)/$(GRADE90_ECO_VARIANT)
GRADE90_ECO_OBJECTS = $(GRADE90_FLOW_WORK)/objects/sky130hd/$(TOP)/$(GRADE90_ECO_VARIANT)
GRADE90_FINAL_DEF = $(GRADE90_DIR)/final.def

# $(1) is the input database, $(2) the output, $(3) the round's name, $(4)
# its mode and $(5) its setup margin, empty for none.
define grade90_eco_round
	DEF_SOURCE_ODB=$(1) DEF_OUTPUT=$(GRADE90_ECO_OBJECTS)/$(3).def $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(GRADE90_ECO_OBJECTS)/$(3)_def.log 2>&1
	for corner in slow fast; do \
	  rules=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$( [ $$corner = slow ] && echo max || echo min ).calibre; \
	  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(GRADE90_ECO_OBJECTS)/$(3).def EXTRACT_RULES=$$rules \
	    EXTRACT_SPEF=$(GRADE90_ECO_OBJECTS)/$(3)_$$corner.spef \
	    openroad -exit -no_init flow/extract_parasitics.tcl > $(GRADE90_ECO_OBJECTS)/$(3)_$$corner.log 2>&1 & \
	done; wait
	test -s $(GRADE90_ECO_OBJECTS)/$(3)_slow.spef && test -s $(GRADE90_ECO_OBJECTS)/$(3)_fast.spef
	ECO_INPUT_ODB=$(1) ECO_OUTPUT_ODB=$(2) ECO_WORK_DIR=$(GRADE90_ECO_OBJECTS) \
	  ECO_SLOW_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" ECO_FAST_LIBS="$(FAST_LIB) $(MACRO_LIBS)" \
	  ECO_SPEF_SLOW=$(GRADE90_ECO_OBJECTS)/$(3)_slow.spef ECO_SPEF_FAST=$(GRADE90_ECO_OBJECTS)/$(3)_fast.spef \
	  ECO_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_SDC=$(GRADE90_SDC_DIR)/$(4).sdc \
	  ECO_HOLD_MARGIN=0.05 ECO_SETUP_MARGIN=$(5) \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(PNR_SCRIPT_RUN) grade90/eco_round.tcl > $(GRADE90_FLOW_WORK)/eco_$(3).log 2>&1 \
	  || (tail -20 $(GRADE90_FLOW_WORK)/eco_$(3).log; exit 1)
	grep FLW-0062 $(GRADE90_FLOW_WORK)/eco_$(3).log
endef

# The last round reads the layout as sign-off does: OpenROAD's antenna
# checker on the exported DEF and the slow corner's extraction. It buffers
# SRAM pins that the checker reads over the ratio and long branches over
# 1.5 ns of slew at ss (grade90/eco_last.tcl).
GRADE90_ANTENNA_LEFS = $(EXTRACT_LEFS)
define grade90_antenna_check
	ANTENNA_LEFS="$(GRADE90_ANTENNA_LEFS)" ANTENNA_DEF=$(1) ANTENNA_REPORT=$(2) \
	  openroad -exit -no_init grade90/antenna_check.tcl > $(2:.rpt=.log) 2>&1
	grep -E 'ANT-000[12]' $(2:.rpt=.log)
endef

define grade90_eco_last
	DEF_SOURCE_ODB=$(1) DEF_OUTPUT=$(GRADE90_ECO_OBJECTS)/last.def $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(GRADE90_ECO_OBJECTS)/last_def.log 2>&1
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(GRADE90_ECO_OBJECTS)/last.def \
	  EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre EXTRACT_SPEF=$(GRADE90_ECO_OBJECTS)/last_slow.spef \
	  openroad -exit -no_init flow/extract_parasitics.tcl > $(GRADE90_ECO_OBJECTS)/last_slow.log 2>&1
	test -s $(GRADE90_ECO_OBJECTS)/last_slow.spef
	$(call grade90_antenna_check,$(GRADE90_ECO_OBJECTS)/last.def,$(GRADE90_ECO_OBJECTS)/last_antenna.rpt)
	ECO_INPUT_ODB=$(1) ECO_OUTPUT_ODB=$(2) ECO_WORK_DIR=$(GRADE90_ECO_OBJECTS) \
	  ECO_SLOW_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" ECO_SPEF_SLOW=$(GRADE90_ECO_OBJECTS)/last_slow.spef \
	  ECO_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_SDC=$(GRADE90_SDC_DIR)/func.sdc \
	  ECO_ANTENNA_REPORT=$(GRADE90_ECO_OBJECTS)/last_antenna.rpt ECO_SLEW_LIMIT=1.5 \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(PNR_SCRIPT_RUN) grade90/eco_last.tcl > $(GRADE90_FLOW_WORK)/eco_last.log 2>&1 \
	  || (tail -20 $(GRADE90_FLOW_WORK)/eco_last.log; exit 1)
	grep -E 'FLW-00(6[025]|7[01])' $(GRADE90_FLOW_WORK)/eco_last.log
endef

GRADE90_PICTURE = $(GRADE90_DIR)/final.png
$(GRADE90_ECO_RESULTS)/6_1_fill.odb: $(GRADE90_RESULTS)/6_final.odb grade90/eco_round.tcl grade90/eco_last.tcl \
  grade90/antenna_check.tcl flow/extract_parasitics.tcl $(GRADE90_SDC_DIR)/func.sdc $(GRADE90_SDC_DIR)/shift.sdc
	rm -rf $(GRADE90_ECO_RESULTS) $(GRADE90_ECO_OBJECTS)
	mkdir -p $(GRADE90_ECO_RESULTS) $(GRADE90_ECO_OBJECTS)
	$(call grade90_eco_round,$(GRADE90_RESULTS)/6_final.odb,$(GRADE90_ECO_OBJECTS)/func.odb,func,func,0.05)
	$(call grade90_eco_round,$(GRADE90_ECO_OBJECTS)/func.odb,$(GRADE90_ECO_OBJECTS)/shift.odb,shift,shift,)
	$(call grade90_eco_last,$(GRADE90_ECO_OBJECTS)/shift.odb,$@)

$(GRADE90_FINAL_DEF): $(GRADE90_ECO_RESULTS)/6_1_fill.odb
	cp $(GRADE90_RESULTS)/6_final.sdc $(GRADE90_ECO_RESULTS)/6_1_fill.sdc
	cp $(GRADE90_RESULTS)/6_final.sdc $(GRADE90_ECO_RESULTS)/6_final.sdc
	$(GRADE90_FLOW_MAKE) FLOW_VARIANT=$(GRADE90_ECO_VARIANT) do-6_report do-gds
	DEF_SOURCE_ODB=$(GRADE90_ECO_RESULTS)/6_final.odb DEF_OUTPUT=$(GRADE90_FINAL_DEF) $(PNR_SCRIPT_RUN) flow/export_def.tcl
	$(call grade90_antenna_check,$(GRADE90_FINAL_DEF),$(GRADE90_DIR)/final_antenna.rpt)
	grep -q 'ANT-0002\] Found 0 net violations' $(GRADE90_DIR)/final_antenna.log \
	  || (echo "the final layout breaks an antenna rule in OpenROAD's reading"; exit 1)
	klayout -zz -rd gds=$(GRADE90_ECO_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$(GRADE90_FINAL_DEF) PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(GRADE90_PICTURE) QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl

grade90-eco: $(GRADE90_FINAL_DEF)

# PROJECT CHECKS
# The project's own checks on the flow's final layout, before the scan
# enable stage.
GRADE90_CHECK_DIR = $(GRADE90_DIR)/checks
grade90-checks:
	$(MAKE) -k clock-report hold-report xcheck scan-shift capture-test size-report grade90-equivalence \
	  CLOCK_MODES="$(GRADE90_MODES)" CLOCK_DEF_FILE=$(GRADE90_FINAL_DEF) CLOCK_SDC_DIR=$(GRADE90_SDC_DIR) \
	  CLOCK_OUT_DIR=$(GRADE90_DIR) HOLD_CAPTURE_PATTERN='$(CAPTURE_FIRST_STAGES)' \
	  FINAL_ODB=$(GRADE90_ECO_RESULTS)/6_final.odb FINAL_SDC=$(GRADE90_ECO_RESULTS)/6_final.sdc \
	  FINAL_DEF=$(GRADE90_FINAL_DEF) CHAIN_FILE=$(GRADE90_RESULTS)/scan_chains.txt \
	  CHECK_DIR=$(GRADE90_CHECK_DIR) SIZE_NETLIST=$(GRADE90_SYNTH) \
	  EQ_NETLIST=$(GRADE90_CHECK_DIR)/final.v

# HAND-OFF VIEWS
# The views of the grade's final layout, made as the 79 MHz grade's are.
grade90-views: $(GRADE90_FINAL_DEF)
	$(MAKE) views VIEWS_ODB=$(GRADE90_ECO_RESULTS)/6_final.odb VIEWS_GDS=$(GRADE90_ECO_RESULTS)/6_final.gds \
	  VIEWS_SDC_DIR=$(GRADE90_SDC_DIR) VIEWS_DIR=$(GRADE90_DIR)/views VIEWS_WORK=$(GRADE90_DIR)/views_work

# CROSSING MARGINS
# Worst setup and hold between CORE_CLK and HCLK in func on a final layout
# (MARGIN_DEF with MARGIN_SDC), at ss, tt and ff, each corner in a session
# of its own.
GRADE90_MARGIN_DIR = $(GRADE90_DIR)/margins
grade90-crossing-margins: $(GRADE90_FINAL_DEF)
	$(MAKE) crossing-margins MARGIN_DEF=$(GRADE90_FINAL_DEF) MARGIN_SDC=$(GRADE90_SDC) MARGIN_DIR=$(GRADE90_MARGIN_DIR)

crossing-margins: $(MACRO_LIBS)
	mkdir -p $(MARGIN_DIR)
	@failed=0; for corner in ss tt ff; do \
	  case $$corner in ss) rules=max; lib=$(SLOW_LIB);; tt) rules=nom; lib=$(TYPICAL_LIB);; ff) rules=min; lib=$(FAST_LIB);; esac; \
	  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(MARGIN_DEF) \
	    EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$rules.calibre EXTRACT_SPEF=$(MARGIN_DIR)/$$corner.spef \
	    openroad -exit -no_init flow/extract_parasitics.tcl > $(MARGIN_DIR)/$$corner.extract.log 2>&1 || failed=1; \
	  TIMING_LEFS="$(EXTRACT_LEFS)" TIMING_DEF=$(MARGIN_DEF) TIMING_LIBS="$$lib $(MACRO_LIBS)" \
	    TIMING_SPEF=$(MARGIN_DIR)/$$corner.spef TIMING_CORNER=$$corner TIMING_SDC=$(MARGIN_SDC) \
	    openroad -exit -no_init grade90/crossing_margins.tcl > $(MARGIN_DIR)/$$corner.log 2>&1 || failed=1; \
	  grep -E '^(ss|tt|ff) ' $(MARGIN_DIR)/$$corner.log || failed=1; \
	done; test $$failed -eq 0
