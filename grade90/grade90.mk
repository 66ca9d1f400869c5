# 90 MHZ GRADE
# Release 1.1's RTL with release 1.2's constraints at CORE_CLK 11.111 ns and
# HCLK 22.222 ns, synthesized anew and laid out in the 79 MHz outline.
GRADE90_DIR = build/grade90
GRADE90_SRC = $(GRADE90_DIR)/src
GRADE90_SDC_DIR = $(GRADE90_SRC)/constraints
GRADE90_SDC = $(GRADE90_SDC_DIR)/func.sdc
GRADE90_DESIGN = $(GRADE90_DIR)/design.json
GRADE90_PATCHES = $(ECO_PATCHES) eco/shift_sdc_1_2.patch
GRADE90_SED = grade90/clocks.sed
GRADE90_RTL_FILES = $(addprefix $(GRADE90_SRC)/,$(RTL_FILES))
GRADE90_SYNTH = $(GRADE90_DIR)/synth/$(TOP).v
GRADE90_THREADS = 4
SIGNOFF_CONFIG_90 = signoff/detmold_tpu_90.toml

.PHONY: grade90-src grade90-synth grade90-grt grade90-timing grade90-clock-report grade90-early-synth grade90-early grade90-ci

# SOURCES
# The copies hold every RTL, bench and constraint file with the release 1.1
# patches and release 1.2's capture mode applied, as in build/eco12/src.
$(GRADE90_DIR)/src.sha: $(GRADE90_PATCHES) eco/capture.sdc $(RTL_FILES) $(BENCH_FILES) constraints/func.sdc \
  constraints/shift.sdc design.json $(GRADE90_SED) grade90/design_json.py FORCE
	$(stamp)

# Every period and crossing bound must change, and nothing of 79 MHz may be
# left in the copies.
$(GRADE90_DESIGN) $(GRADE90_SDC) $(GRADE90_SDC_DIR)/shift.sdc $(GRADE90_SDC_DIR)/capture.sdc &: $(GRADE90_DIR)/src.sha
	rm -rf $(GRADE90_SRC)
	mkdir -p $(GRADE90_SRC)
	cp -r rtl tb constraints design.json $(GRADE90_SRC)/
	for patch in $(GRADE90_PATCHES); do patch -s -p1 -d $(GRADE90_SRC) < $$patch || exit 1; done
	cp eco/capture.sdc $(GRADE90_SDC_DIR)/capture.sdc
	sed -i -f $(GRADE90_SED) $(GRADE90_SDC_DIR)/func.sdc $(GRADE90_SDC_DIR)/shift.sdc $(GRADE90_SDC_DIR)/capture.sdc
	test $$(grep -c -e '-period 11\.111 ' -e '-period 22\.222 ' $(GRADE90_SDC)) -eq 2
	test $$(grep -c 'set_max_delay 11\.1 ' $(GRADE90_SDC)) -eq 3
	test $$(grep -c 'set_max_delay 11\.1 ' $(GRADE90_SDC_DIR)/shift.sdc) -eq 1
	! grep -n -e '12\.658' -e '25\.316' -e 'set_max_delay 12\.6' $(GRADE90_SDC_DIR)/*.sdc
	python3 grade90/design_json.py $(GRADE90_SRC)/design.json $(GRADE90_SRC) $(GRADE90_DESIGN)

grade90-src: $(GRADE90_DESIGN)

# SYNTHESIS
# The copies are rewritten whenever the bench changes, so synthesis follows
# the content of the RTL and constraint copies alone.
$(GRADE90_DIR)/synth.sha: $(GRADE90_DESIGN) tools/synth.tcl FORCE
	@sha256sum $(GRADE90_RTL_FILES) $(GRADE90_SDC) tools/synth.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE90_SYNTH): $(GRADE90_DIR)/synth.sha $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(MACRO_DIR) $(@D)/macros
	$(SYNTH_RUN) $(@D) $(GRADE90_SDC) $(GRADE90_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	cp $(GRADE90_SDC) $(@D)/$(TOP).sdc

grade90-synth: $(GRADE90_SYNTH)

# LAYOUT TRIAL
# The stock flow with the project's hooks through global routing, in the
# 79 MHz outline rather than one sized from the new netlist.
GRADE90_VARIANT = trial
GRADE90_FLOW_WORK = $(CURDIR)/$(GRADE90_DIR)/flow
GRADE90_RESULTS = $(GRADE90_FLOW_WORK)/results/sky130hd/$(TOP)/$(GRADE90_VARIANT)
GRADE90_FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(GRADE90_FLOW_WORK) \
  FLOW_VARIANT=$(GRADE90_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(GRADE90_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(GRADE90_SYNTH) \
  SDC_FILE=$(CURDIR)/$(GRADE90_DIR)/synth/$(TOP).sdc \
  SRAM_LIB_DIR=$(CURDIR)/$(MACRO_DIR) \
  ADDITIONAL_LEFS="$(addprefix $(CURDIR)/,$(MACRO_LEFS))" \
  FLOOR_OUTLINE=$(CURDIR)/grade90/outline.mk \
  -o $(GRADE90_RESULTS)/1_2_yosys.v -o $(GRADE90_RESULTS)/1_2_yosys.sdc

$(GRADE90_FLOW_WORK)/inputs.sha: flow/config.mk $(wildcard flow/*.tcl flow/*.py) grade90/outline.mk FORCE
	$(stamp)

$(GRADE90_RESULTS)/1_2_yosys.v: $(GRADE90_SYNTH) $(GRADE90_FLOW_WORK)/inputs.sha
	mkdir -p $(@D)
	rm -rf $(GRADE90_RESULTS)/1_synth.* $(GRADE90_RESULTS)/[2-6]_*
	cp $(GRADE90_SYNTH) $@
	cp $(GRADE90_DIR)/synth/$(TOP).sdc $(GRADE90_RESULTS)/1_2_yosys.sdc

$(GRADE90_DIR)/placed.def: $(GRADE90_RESULTS)/1_2_yosys.v
	$(GRADE90_FLOW_MAKE) place
	DEF_SOURCE_ODB=$(GRADE90_RESULTS)/3_place.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl

$(GRADE90_DIR)/grt.def: $(GRADE90_DIR)/placed.def
	$(GRADE90_FLOW_MAKE) grt
	DEF_SOURCE_ODB=$(GRADE90_RESULTS)/5_1_grt.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl

grade90-grt: $(GRADE90_DIR)/grt.def

# TIMING AT GLOBAL ROUTE
# Slow corner with the modes' derates and uncertainty, on the global
# router's parasitics, by path class.
GRADE90_MODES = func shift capture
grade90-timing: $(GRADE90_DIR)/grt.def $(MACRO_LIBS)
	@failed=0; for mode in $(GRADE90_MODES); do \
	  mkdir -p $(GRADE90_DIR)/timing/$$mode; \
	  TIMING_MODE=$$mode TIMING_ODB=$(GRADE90_RESULTS)/5_1_grt.odb TIMING_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" \
	    TIMING_SDC=$(GRADE90_SDC_DIR)/$$mode.sdc TIMING_OUT=$(GRADE90_DIR)/timing/$$mode \
	    SET_RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    $(PNR_SCRIPT_RUN) grade90/trial_timing.tcl > $(GRADE90_DIR)/timing/$$mode.log 2>&1 || failed=1; \
	  echo "$$mode:"; cat $(GRADE90_DIR)/timing/$$mode/summary.txt; \
	done; test $$failed -eq 0

# Insertion and skew per tree at ss, tt and ff in the three modes, from the
# placement estimate, since the DEF holds no wires yet.
grade90-clock-report: $(GRADE90_DIR)/grt.def $(MACRO_LIBS)
	mkdir -p $(GRADE90_DIR)/clocks
	$(MAKE) clock-report CLOCK_MODES="$(GRADE90_MODES)" CLOCK_DEF_FILE=$(GRADE90_DIR)/grt.def \
	  CLOCK_SDC_DIR=$(GRADE90_SDC_DIR) CLOCK_OUT_DIR=$(GRADE90_DIR)/clocks

# EARLY SIGN-OFF
grade90-early-synth: $(GRADE90_SYNTH) $(MACRO_LIBS) $(MACRO_LEFS)
	signoff run $(SIGNOFF_CONFIG_90) --early $(GRADE90_SYNTH) --out $(GRADE90_DIR)/signoff_early_synth -j $(GRADE90_THREADS)

grade90-early: $(GRADE90_DIR)/grt.def $(MACRO_LIBS) $(MACRO_LEFS)
	signoff run $(SIGNOFF_CONFIG_90) --early $(GRADE90_DIR)/grt.def --out $(GRADE90_DIR)/signoff_early -j $(GRADE90_THREADS)

# CONTINUOUS INTEGRATION
# The bench at the grade's clocks, as sign-off runs it, and the grade's
# constraints on its synthesized netlist.
grade90-ci: $(GRADE90_DESIGN) grade90-early-synth
	signoff run $(SIGNOFF_CONFIG_90) --only lock,design,bench --out $(GRADE90_DIR)/signoff_ci -j $(GRADE90_THREADS)
