# RELEASES 1.3 AND 2.1
# The capture mode times scan_en as the tester switches it, and one scripted
# stage rebuilds the root of its tree as a placed trunk on each released
# layout: release 1.2's for 1.3 and the grade's G6 for 2.1. The released
# sources, stages and layouts stay as they are.
SCAN_EN_STAGE = eco/scan_en_eco.tcl eco/scan_en_tree.tcl flow/extract_parasitics.tcl

.PHONY: eco13-layout eco13-checks eco13-equivalence eco13-views signoff-1.3 \
  grade21-guard-nets grade21-layout grade21-checks grade21-views signoff-2.1 scan-en-report scan-en-pictures

# $(1) is the released database, $(2) the output, $(3) the work folder,
# $(4) the capture constraints, $(5) the log and $(6) more settings of the
# stage.
define scan_en_eco
	rm -rf $(3)
	mkdir -p $(3) $(dir $(2))
	DEF_SOURCE_ODB=$(1) DEF_OUTPUT=$(3)/start.def $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(3)/start_def.log 2>&1
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(3)/start.def \
	  EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre EXTRACT_SPEF=$(3)/start_slow.spef \
	  openroad -exit -no_init flow/extract_parasitics.tcl > $(3)/start_slow.log 2>&1
	test -s $(3)/start_slow.spef
	ECO_INPUT_ODB=$(1) ECO_OUTPUT_ODB=$(2) ECO_WORK_DIR=$(3) \
	  ECO_SLOW_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" ECO_SPEF_SLOW=$(3)/start_slow.spef \
	  ECO_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_SDC=$(4) \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 $(6) \
	  $(PNR_SCRIPT_RUN) eco/scan_en_eco.tcl > $(5) 2>&1 || (tail -20 $(5); exit 1)
	grep -E 'FLW-00(60|8[1-4])' $(5)
endef

# SCAN ENABLE REPORT
# Levels, fanout, capacitance and slew of the tree, and setup and hold at
# every SE and SCE pin with scan_en timed, at ss, tt and ff, each corner
# extracted as sign-off extracts it and read in a session of its own.
SCAN_EN_DEF = $(ECO13_FINAL_DEF)
SCAN_EN_SDC = eco/capture_1_3.sdc
SCAN_EN_DIR = $(ECO13_DIR)/scan_en
scan-en-report: $(MACRO_LIBS) $(MACRO_LEFS)
	mkdir -p $(SCAN_EN_DIR)
	@failed=0; for corner in ss tt ff; do \
	  case $$corner in ss) rules=max; lib=$(SLOW_LIB);; tt) rules=nom; lib=$(TYPICAL_LIB);; ff) rules=min; lib=$(FAST_LIB);; esac; \
	  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(SCAN_EN_DEF) \
	    EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$rules.calibre EXTRACT_SPEF=$(SCAN_EN_DIR)/$$corner.spef \
	    openroad -exit -no_init flow/extract_parasitics.tcl > $(SCAN_EN_DIR)/$$corner.extract.log 2>&1 || failed=1; \
	  SE_CORNER=$$corner SE_LIBS="$$lib $(MACRO_LIBS)" SE_LEFS="$(EXTRACT_LEFS)" SE_DEF=$(SCAN_EN_DEF) \
	    SE_SPEF=$(SCAN_EN_DIR)/$$corner.spef SE_SDC=$(SCAN_EN_SDC) SE_REPORT=$(SCAN_EN_DIR)/$$corner.txt \
	    openroad -exit -no_init scripts/scan_en_report.tcl > $(SCAN_EN_DIR)/$$corner.log 2>&1 || failed=1; \
	  test -s $(SCAN_EN_DIR)/$$corner.txt || failed=1; \
	done; test $$failed -eq 0
	python3 scripts/scan_en_summary.py $(SCAN_EN_DIR)/ss.txt $(SCAN_EN_DIR)/tt.txt $(SCAN_EN_DIR)/ff.txt

# The tree drawn on both layouts: leaves yellow, branches cyan, trunk
# magenta. The README shows the two pictures, kept in doc/img.
scan-en-pictures: $(ECO13_FINAL_DEF) $(GRADE21_FINAL_DEF)
	for release in 13:$(ECO13_FINAL_DEF) 21:$(GRADE21_FINAL_DEF); do \
	  PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$${release#*:} PICTURE_RESOLUTION=5 \
	    PICTURE_FILE=doc/img/scan_en_$${release%%:*}.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/scan_en_picture.tcl > build/scan_en_picture_$${release%%:*}.log 2>&1 || exit 1; \
	done

# RELEASE 1.3
ECO13_DIR = build/eco13
ECO13_SDC_DIR = $(ECO13_DIR)/src/constraints
ECO13_VARIANT = release_1_3
ECO13_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(ECO13_VARIANT)
ECO13_OBJECTS = $(FLOW_WORK)/objects/sky130hd/$(TOP)/$(ECO13_VARIANT)
ECO13_FINAL_DEF = $(ECO13_DIR)/final.def
SIGNOFF_CONFIG_1_3 = signoff/detmold_tpu_1_3.toml

# Release 1.2's func and shift constraints, and the new capture mode.
$(ECO13_SDC_DIR)/capture.sdc: eco/capture_1_3.sdc $(ECO12_SDC_DIR)/capture.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO12_SDC_DIR)/func.sdc $(ECO12_SDC_DIR)/shift.sdc $(@D)/
	cp eco/capture_1_3.sdc $@

$(ECO13_RESULTS)/6_1_fill.odb: $(ECO12_FINAL_DEF) eco/capture_1_3.sdc $(SCAN_EN_STAGE)
	$(call scan_en_eco,$(ECO12_RESULTS)/6_final.odb,$@,$(ECO13_OBJECTS),eco/capture_1_3.sdc,$(FLOW_WORK)/eco_release_1_3.log)

$(ECO13_FINAL_DEF): $(ECO13_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(ECO_SDC) $(ECO13_RESULTS)/6_1_fill.sdc
	cp $(ECO_SDC) $(ECO13_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO13_VARIANT) SDC_FILE=$(CURDIR)/$(ECO_SDC) do-6_report do-gds
	DEF_SOURCE_ODB=$(ECO13_RESULTS)/6_final.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl
	klayout -zz -rd gds=$(ECO13_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$@ PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(ECO13_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl

eco13-layout: eco12-layout
	$(MAKE) $(ECO13_FINAL_DEF) $(ECO13_SDC_DIR)/capture.sdc

# The netlist of the layout against release 1.1's RTL, which 1.3 keeps.
eco13-equivalence: $(ECO_SYNTH)
	$(MAKE) equivalence EQ_DIR=$(realpath build)/signoff/equivalence_1_3 \
	  EQ_NETLIST=$(ECO13_DIR)/checks/final.v EQ_STAGES=$(ECO_DIR)/synth/stages \
	  EQ_SOURCES_STAMP=$(ECO_DIR)/src.sha RTL_FILES="$(ECO_RTL_FILES)" \
	  CHECK_DIR=$(ECO13_DIR)/checks FINAL_ODB=$(ECO13_RESULTS)/6_final.odb

signoff-1.3: eco13-layout
	tail -n +4 signoff/power_sources.toml | cmp -s - $(FLOW_RESULTS)/power_sources.toml \
	  || (echo "signoff/power_sources.toml does not match the layout: run make power-sources and commit it"; exit 1)
	signoff run $(SIGNOFF_CONFIG_1_3) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k eco13-checks

eco13-checks:
	$(MAKE) -k scan-en-report clock-report hold-report xcheck scan-shift capture-test size-report eco13-equivalence \
	  CLOCK_MODES="func shift capture" CLOCK_DEF_FILE=$(ECO13_FINAL_DEF) CLOCK_SDC_DIR=$(ECO13_SDC_DIR) \
	  CLOCK_OUT_DIR=$(ECO13_DIR) HOLD_CAPTURE_PATTERN='$(CAPTURE_FIRST_STAGES)' \
	  FINAL_ODB=$(ECO13_RESULTS)/6_final.odb FINAL_SDC=$(ECO13_RESULTS)/6_final.sdc FINAL_DEF=$(ECO13_FINAL_DEF) \
	  CHECK_DIR=$(ECO13_DIR)/checks SIZE_NETLIST=$(ECO_SYNTH)

eco13-views: $(ECO13_FINAL_DEF) $(ECO13_SDC_DIR)/capture.sdc
	$(MAKE) views VIEWS_ODB=$(ECO13_RESULTS)/6_final.odb VIEWS_GDS=$(ECO13_RESULTS)/6_final.gds \
	  VIEWS_SDC_DIR=$(ECO13_SDC_DIR) VIEWS_DIR=$(ECO13_DIR)/views VIEWS_WORK=$(ECO13_DIR)/views_work

# RELEASE 2.1
GRADE21_DIR = build/grade21
GRADE21_SDC_DIR = $(GRADE21_DIR)/src/constraints
GRADE21_VARIANT = release_2_1
GRADE21_RESULTS = $(GRADE90_FLOW_WORK)/results/sky130hd/$(TOP)/$(GRADE21_VARIANT)
GRADE21_OBJECTS = $(GRADE90_FLOW_WORK)/objects/sky130hd/$(TOP)/$(GRADE21_VARIANT)
GRADE21_FINAL_DEF = $(GRADE21_DIR)/final.def
SIGNOFF_CONFIG_2_1 = signoff/detmold_tpu_90_2_1.toml

$(GRADE21_SDC_DIR)/capture.sdc: grade90/constraints/capture_2_1.sdc $(GRADE90_SDC_DIR)/func.sdc $(GRADE90_SDC_DIR)/shift.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(GRADE90_SDC_DIR)/func.sdc $(GRADE90_SDC_DIR)/shift.sdc $(@D)/
	cp grade90/constraints/capture_2_1.sdc $@

# GUARDED NETS
# G6's slack goals hold to the picosecond, so the stage holds every other
# net's wires and keeps new wire off the tracks beside the nets of the
# paths within 25 ps of the worst slack, in func and shift, setup and hold,
# at ss, tt and ff (eco/held_wiring.tcl). The list is generated from G6 by
# make grade21-guard-nets, which extracts G6 at each corner as sign-off
# does and times it with the grade's constraints, and is committed; the
# target fails where a new list differs from it (GUARD_UPDATE=1 writes it).
GRADE21_GUARD_NETS = grade90/scan_en_guard_nets.txt
GRADE21_GUARD_DIR = $(GRADE21_DIR)/guard
GUARD_MARGIN_PS = 25
grade21-guard-nets: $(GRADE90_FINAL_DEF) $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(GRADE21_GUARD_DIR)
	mkdir -p $(GRADE21_GUARD_DIR)
	for corner in ss tt ff; do \
	  case $$corner in ss) rules=max; lib=$(SLOW_LIB);; tt) rules=nom; lib=$(TYPICAL_LIB);; ff) rules=min; lib=$(FAST_LIB);; esac; \
	  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(GRADE90_FINAL_DEF) \
	    EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$rules.calibre EXTRACT_SPEF=$(GRADE21_GUARD_DIR)/$$corner.spef \
	    openroad -exit -no_init flow/extract_parasitics.tcl > $(GRADE21_GUARD_DIR)/$$corner.extract.log 2>&1 || exit 1; \
	  for mode in func shift; do \
	    GN_LIBS="$$lib $(MACRO_LIBS)" GN_LEFS="$(EXTRACT_LEFS)" GN_DEF=$(GRADE90_FINAL_DEF) \
	      GN_SPEF=$(GRADE21_GUARD_DIR)/$$corner.spef GN_SDC=$(GRADE90_SDC_DIR)/$$mode.sdc GN_MODE=$$mode \
	      GN_MARGIN_PS=$(GUARD_MARGIN_PS) GN_OUT=$(GRADE21_GUARD_DIR)/$$mode.$$corner.txt \
	      openroad -exit -no_init scripts/guard_nets.tcl > $(GRADE21_GUARD_DIR)/$$mode.$$corner.log 2>&1 || exit 1; \
	    grep -E '^(func|shift) (max|min):' $(GRADE21_GUARD_DIR)/$$mode.$$corner.log; \
	    test -s $(GRADE21_GUARD_DIR)/$$mode.$$corner.txt || exit 1; \
	  done; \
	done
	( echo "# Generated by make grade21-guard-nets (scripts/guard_nets.tcl) from G6: the nets of every path"; \
	  echo "# within $(GUARD_MARGIN_PS) ps of the worst slack in func and shift, setup and hold, at ss, tt and ff,"; \
	  echo "# with their launch and capture clock paths. Do not edit."; \
	  cat $(GRADE21_GUARD_DIR)/func.*.txt $(GRADE21_GUARD_DIR)/shift.*.txt | awk '{print $$4}' | LC_ALL=C sort -u ) > $(GRADE21_GUARD_DIR)/guard_nets.txt
	if [ "$(GUARD_UPDATE)" = 1 ]; then cp $(GRADE21_GUARD_DIR)/guard_nets.txt $(GRADE21_GUARD_NETS); fi
	diff $(GRADE21_GUARD_NETS) $(GRADE21_GUARD_DIR)/guard_nets.txt \
	  || (echo "the guarded nets differ from $(GRADE21_GUARD_NETS)"; exit 1)

$(GRADE21_RESULTS)/6_1_fill.odb: $(GRADE90_FINAL_DEF) grade90/constraints/capture_2_1.sdc $(SCAN_EN_STAGE) \
  eco/held_wiring.tcl $(GRADE21_GUARD_NETS)
	$(call scan_en_eco,$(GRADE90_ECO_RESULTS)/6_final.odb,$@,$(GRADE21_OBJECTS),grade90/constraints/capture_2_1.sdc,$(GRADE90_FLOW_WORK)/eco_release_2_1.log,ECO_HOLD_WIRING=1 ECO_GUARD_NETS=$(GRADE21_GUARD_NETS))

$(GRADE21_FINAL_DEF): $(GRADE21_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(GRADE90_RESULTS)/6_final.sdc $(GRADE21_RESULTS)/6_1_fill.sdc
	cp $(GRADE90_RESULTS)/6_final.sdc $(GRADE21_RESULTS)/6_final.sdc
	$(GRADE90_FLOW_MAKE) FLOW_VARIANT=$(GRADE21_VARIANT) do-6_report do-gds
	DEF_SOURCE_ODB=$(GRADE21_RESULTS)/6_final.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl
	$(call grade90_antenna_check,$@,$(GRADE21_DIR)/final_antenna.rpt)
	grep -q 'ANT-0002\] Found 0 net violations' $(GRADE21_DIR)/final_antenna.log \
	  || (echo "the final layout breaks an antenna rule in OpenROAD's reading"; exit 1)
	klayout -zz -rd gds=$(GRADE21_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$@ PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(GRADE21_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl

grade21-layout: grade90-eco
	$(MAKE) $(GRADE21_FINAL_DEF) $(GRADE21_SDC_DIR)/capture.sdc

signoff-2.1: grade21-layout $(GRADE90_BENCH)
	tail -n +4 signoff/power_sources.toml | cmp -s - $(GRADE90_RESULTS)/power_sources.toml \
	  || (echo "signoff/power_sources.toml does not match the grade's layout"; exit 1)
	signoff run $(SIGNOFF_CONFIG_2_1) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k grade21-checks

grade21-checks:
	$(MAKE) -k scan-en-report clock-report hold-report xcheck scan-shift capture-test size-report grade90-equivalence \
	  SCAN_EN_DEF=$(GRADE21_FINAL_DEF) SCAN_EN_SDC=grade90/constraints/capture_2_1.sdc SCAN_EN_DIR=$(GRADE21_DIR)/scan_en \
	  CLOCK_MODES="$(GRADE90_MODES)" CLOCK_DEF_FILE=$(GRADE21_FINAL_DEF) CLOCK_SDC_DIR=$(GRADE21_SDC_DIR) \
	  CLOCK_OUT_DIR=$(GRADE21_DIR) HOLD_CAPTURE_PATTERN='$(CAPTURE_FIRST_STAGES)' \
	  FINAL_ODB=$(GRADE21_RESULTS)/6_final.odb FINAL_SDC=$(GRADE21_RESULTS)/6_final.sdc \
	  FINAL_DEF=$(GRADE21_FINAL_DEF) CHAIN_FILE=$(GRADE90_RESULTS)/scan_chains.txt \
	  CHECK_DIR=$(GRADE21_DIR)/checks SIZE_NETLIST=$(GRADE90_SYNTH) \
	  EQ_NETLIST=$(GRADE21_DIR)/checks/final.v

grade21-views: $(GRADE21_FINAL_DEF) $(GRADE21_SDC_DIR)/capture.sdc
	$(MAKE) views VIEWS_ODB=$(GRADE21_RESULTS)/6_final.odb VIEWS_GDS=$(GRADE21_RESULTS)/6_final.gds \
	  VIEWS_SDC_DIR=$(GRADE21_SDC_DIR) VIEWS_DIR=$(GRADE21_DIR)/views VIEWS_WORK=$(GRADE21_DIR)/views_work
