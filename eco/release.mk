# RELEASES 1.4 AND 2.2
# Both grades are laid out from synthesis of the current sources. After each
# flow's own ECO rounds, scripted stages run on the routed database: on the
# 79 MHz grade the 90 MHz grade's last round (antenna readings at SRAM pins,
# slew on long branches) and the capture hold stage, which gives a delay
# cell to each TBCLK crossing first stage that misses hold in capture, and
# on both grades the scan enable stage, which rebuilds the root of the scan
# enable tree as a placed trunk.
SCAN_EN_STAGE = eco/scan_en_eco.tcl eco/scan_en_tree.tcl flow/extract_parasitics.tcl
TYPICAL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CAPTURE_FIRST_STAGES = ^u_tsync\.u_(gray|valid|ack)_sync\.stage1|^u_tbase\.(u_toggle_sync\.stage1|u_return_sync\.stage1|pre_cur|en_cur)
SIGNOFF_CONFIG_1_4 = signoff/detmold_tpu_1_4.toml
SIGNOFF_CONFIG_2_2 = signoff/detmold_tpu_90_2_2.toml
# SIGNOFF_FLAGS=--release runs a release's sign-off under the release bars.
SIGNOFF_FLAGS ?=

.PHONY: r14-layout r14-checks r14-views r14-crossing-margins signoff-1.4 g22-layout g22-checks g22-views \
  g22-crossing-margins signoff-2.2 \
  scan-en-report scan-en-pictures capture-test

# $(1) is the routed database, $(2) the output, $(3) the work folder, $(4)
# the capture constraints and $(5) the log.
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
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(PNR_SCRIPT_RUN) eco/scan_en_eco.tcl > $(5) 2>&1 || (tail -20 $(5); exit 1)
	grep -E 'FLW-00(60|8[1-4])' $(5)
endef

# 79 MHZ GRADE: LAST ROUND
# The 90 MHz grade's last round (grade90/eco_last.tcl) on the flow's final
# layout, with the func constraints: sign-off read two SRAM pins over the
# antenna ratio and two of the router's antenna-load cells over 1.5 ns of
# slew at ss on the layout without it.
R14_DIR = build/r14
R14_LAST_VARIANT = last_round
R14_LAST_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(R14_LAST_VARIANT)
R14_LAST_OBJECTS = $(FLOW_WORK)/objects/sky130hd/$(TOP)/$(R14_LAST_VARIANT)
R14_LAST_DEF = $(R14_DIR)/last_round.def
R14_SDC = constraints/func.sdc

$(R14_LAST_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(R14_SDC) grade90/eco_last.tcl grade90/antenna_check.tcl
	rm -rf $(R14_LAST_RESULTS) $(R14_LAST_OBJECTS)
	mkdir -p $(R14_LAST_RESULTS) $(R14_LAST_OBJECTS)
	DEF_SOURCE_ODB=$(ECO_RESULTS)/6_final.odb DEF_OUTPUT=$(R14_LAST_OBJECTS)/last.def \
	  $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(R14_LAST_OBJECTS)/last_def.log 2>&1
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(R14_LAST_OBJECTS)/last.def \
	  EXTRACT_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre EXTRACT_SPEF=$(R14_LAST_OBJECTS)/last_slow.spef \
	  openroad -exit -no_init flow/extract_parasitics.tcl > $(R14_LAST_OBJECTS)/last_slow.log 2>&1
	test -s $(R14_LAST_OBJECTS)/last_slow.spef
	$(call grade90_antenna_check,$(R14_LAST_OBJECTS)/last.def,$(R14_LAST_OBJECTS)/last_antenna.rpt)
	ECO_INPUT_ODB=$(ECO_RESULTS)/6_final.odb ECO_OUTPUT_ODB=$@ ECO_WORK_DIR=$(R14_LAST_OBJECTS) \
	  ECO_SLOW_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" ECO_SPEF_SLOW=$(R14_LAST_OBJECTS)/last_slow.spef \
	  ECO_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_SDC=$(R14_SDC) \
	  ECO_ANTENNA_REPORT=$(R14_LAST_OBJECTS)/last_antenna.rpt ECO_SLEW_LIMIT=1.5 \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(PNR_SCRIPT_RUN) grade90/eco_last.tcl > $(FLOW_WORK)/eco_last_round.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/eco_last_round.log; exit 1)
	grep -E 'FLW-00(6[025]|7[01]|91)' $(FLOW_WORK)/eco_last_round.log

$(R14_LAST_DEF): $(R14_LAST_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(R14_SDC) $(R14_LAST_RESULTS)/6_1_fill.sdc
	cp $(R14_SDC) $(R14_LAST_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(R14_LAST_VARIANT) SDC_FILE=$(CURDIR)/$(R14_SDC) do-6_report
	DEF_SOURCE_ODB=$(R14_LAST_RESULTS)/6_final.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl

# 79 MHZ GRADE: CAPTURE HOLD STAGE
# The last round's layout is extracted at ss, tt and ff as sign-off
# extracts it, and each first stage that misses hold in capture gets one
# delay cell. Only the nets at those cells are routed again.
R14_CAPTURE_VARIANT = capture_hold
R14_CAPTURE_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(R14_CAPTURE_VARIANT)
R14_CAPTURE_OBJECTS = $(FLOW_WORK)/objects/sky130hd/$(TOP)/$(R14_CAPTURE_VARIANT)
R14_CAPTURE_DEF = $(R14_DIR)/capture_hold.def

$(R14_CAPTURE_RESULTS)/6_1_fill.odb: $(R14_LAST_DEF) constraints/capture.sdc eco/capture_hold.tcl
	rm -rf $(R14_CAPTURE_RESULTS) $(R14_CAPTURE_OBJECTS)
	mkdir -p $(R14_CAPTURE_RESULTS) $(R14_CAPTURE_OBJECTS)
	DEF_SOURCE_ODB=$(R14_LAST_RESULTS)/6_final.odb DEF_OUTPUT=$(R14_CAPTURE_OBJECTS)/start.def \
	  $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(R14_CAPTURE_OBJECTS)/start_def.log 2>&1
	for corner in slow typical fast; do \
	  rules=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$(case $$corner in slow) echo max;; typical) echo nom;; *) echo min;; esac).calibre; \
	  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(R14_CAPTURE_OBJECTS)/start.def EXTRACT_RULES=$$rules \
	    EXTRACT_SPEF=$(R14_CAPTURE_OBJECTS)/start_$$corner.spef \
	    openroad -exit -no_init flow/extract_parasitics.tcl > $(R14_CAPTURE_OBJECTS)/start_$$corner.log 2>&1 & \
	done; wait
	for corner in slow typical fast; do test -s $(R14_CAPTURE_OBJECTS)/start_$$corner.spef || exit 1; done
	ECO_INPUT_ODB=$(R14_LAST_RESULTS)/6_final.odb ECO_OUTPUT_ODB=$@ ECO_WORK_DIR=$(R14_CAPTURE_OBJECTS) \
	  ECO_SLOW_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" ECO_TYPICAL_LIBS="$(TYPICAL_LIB) $(MACRO_LIBS)" \
	  ECO_FAST_LIBS="$(FAST_LIB) $(MACRO_LIBS)" ECO_SPEF_SLOW=$(R14_CAPTURE_OBJECTS)/start_slow.spef \
	  ECO_SPEF_TYPICAL=$(R14_CAPTURE_OBJECTS)/start_typical.spef ECO_SPEF_FAST=$(R14_CAPTURE_OBJECTS)/start_fast.spef \
	  ECO_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_SDC=constraints/capture.sdc \
	  ECO_HOLD_MARGIN=0.05 ECO_FIRST_STAGES='$(CAPTURE_FIRST_STAGES)' \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(PNR_SCRIPT_RUN) eco/capture_hold.tcl > $(FLOW_WORK)/eco_capture_hold.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/eco_capture_hold.log; exit 1)
	grep -E 'FLW-00(60|70|77)' $(FLOW_WORK)/eco_capture_hold.log

$(R14_CAPTURE_DEF): $(R14_CAPTURE_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(R14_SDC) $(R14_CAPTURE_RESULTS)/6_1_fill.sdc
	cp $(R14_SDC) $(R14_CAPTURE_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(R14_CAPTURE_VARIANT) SDC_FILE=$(CURDIR)/$(R14_SDC) do-6_report
	DEF_SOURCE_ODB=$(R14_CAPTURE_RESULTS)/6_final.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl

# 79 MHZ GRADE: SCAN ENABLE STAGE
R14_VARIANT = release_1_4
R14_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(R14_VARIANT)
R14_OBJECTS = $(FLOW_WORK)/objects/sky130hd/$(TOP)/$(R14_VARIANT)
R14_FINAL_DEF = $(R14_DIR)/final.def

$(R14_RESULTS)/6_1_fill.odb: $(R14_CAPTURE_DEF) constraints/capture.sdc $(SCAN_EN_STAGE)
	$(call scan_en_eco,$(R14_CAPTURE_RESULTS)/6_final.odb,$@,$(R14_OBJECTS),constraints/capture.sdc,$(FLOW_WORK)/eco_release_1_4.log)

$(R14_FINAL_DEF): $(R14_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(R14_SDC) $(R14_RESULTS)/6_1_fill.sdc
	cp $(R14_SDC) $(R14_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(R14_VARIANT) SDC_FILE=$(CURDIR)/$(R14_SDC) do-6_report do-gds
	DEF_SOURCE_ODB=$(R14_RESULTS)/6_final.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl
	klayout -zz -rd gds=$(R14_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$@ PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(R14_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl

r14-layout: eco
	$(MAKE) $(R14_FINAL_DEF)

# 90 MHZ GRADE: SCAN ENABLE STAGE
G22_DIR = build/g22
G22_VARIANT = release_2_2
G22_RESULTS = $(GRADE90_FLOW_WORK)/results/sky130hd/$(TOP)/$(G22_VARIANT)
G22_OBJECTS = $(GRADE90_FLOW_WORK)/objects/sky130hd/$(TOP)/$(G22_VARIANT)
G22_FINAL_DEF = $(G22_DIR)/final.def

$(G22_RESULTS)/6_1_fill.odb: $(GRADE90_FINAL_DEF) $(GRADE90_SDC_DIR)/capture.sdc $(SCAN_EN_STAGE)
	$(call scan_en_eco,$(GRADE90_ECO_RESULTS)/6_final.odb,$@,$(G22_OBJECTS),$(GRADE90_SDC_DIR)/capture.sdc,$(GRADE90_FLOW_WORK)/eco_release_2_2.log)

$(G22_FINAL_DEF): $(G22_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(GRADE90_RESULTS)/6_final.sdc $(G22_RESULTS)/6_1_fill.sdc
	cp $(GRADE90_RESULTS)/6_final.sdc $(G22_RESULTS)/6_final.sdc
	$(GRADE90_FLOW_MAKE) FLOW_VARIANT=$(G22_VARIANT) do-6_report do-gds
	DEF_SOURCE_ODB=$(G22_RESULTS)/6_final.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl
	$(call grade90_antenna_check,$@,$(G22_DIR)/final_antenna.rpt)
	grep -q 'ANT-0002\] Found 0 net violations' $(G22_DIR)/final_antenna.log \
	  || (echo "the final layout breaks an antenna rule in OpenROAD's reading"; exit 1)
	klayout -zz -rd gds=$(G22_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$@ PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(G22_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl

g22-layout: grade90-eco
	$(MAKE) $(G22_FINAL_DEF)

# SCAN ENABLE REPORT
# Levels, fanout, capacitance and slew of the tree, and setup and hold at
# every SE and SCE pin with scan_en timed, at ss, tt and ff, each corner
# extracted as sign-off extracts it and read in a session of its own.
SCAN_EN_DEF = $(R14_FINAL_DEF)
SCAN_EN_SDC = constraints/capture.sdc
SCAN_EN_DIR = $(R14_DIR)/scan_en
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
scan-en-pictures: $(R14_FINAL_DEF) $(G22_FINAL_DEF)
	for release in 14:$(R14_FINAL_DEF) 22:$(G22_FINAL_DEF); do \
	  PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$${release#*:} PICTURE_RESOLUTION=5 \
	    PICTURE_FILE=doc/img/scan_en_$${release%%:*}.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/scan_en_picture.tcl > build/scan_en_picture_$${release%%:*}.log 2>&1 || exit 1; \
	done

# CAPTURE TEST
# One capture edge between two shifts through every chain, on the netlist
# of the layout, with scan_en switched at the latest fall and earliest rise
# that the capture constraints allow. It must fail when scan_en rises before
# the capture edge or falls after it, and on a copy with two first stages'
# D nets swapped.
capture-test: $(SCAN_NETLIST) $(CHAIN_FILE)
	python3 scripts/capture_map.py $(CHAIN_FILE) --chains 16 --seed 1 --output $(CHECK_DIR)/capture_map.txt
	$(NETLIST_SIM) --top tb_scan_capture $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan/tb_scan_capture.sv \
	  +map=$(CHECK_DIR)/capture_map.txt > $(CHECK_DIR)/scan_capture.log 2>&1 \
	  || (grep -E 'FAIL|ERROR|error' $(CHECK_DIR)/scan_capture.log | head -40; exit 1)
	grep -E 'first stages' $(CHECK_DIR)/scan_capture.log
	grep -q '^PASS scan capture' $(CHECK_DIR)/scan_capture.log
	! $(NETLIST_SIM) --top tb_scan_capture $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan/tb_scan_capture.sv \
	  +map=$(CHECK_DIR)/capture_map.txt +se_rise_ns=-1 > $(CHECK_DIR)/scan_capture_early_rise.log 2>&1
	grep -o 'FAIL scan capture: [1-9][0-9]* mismatches.*' $(CHECK_DIR)/scan_capture_early_rise.log
	! $(NETLIST_SIM) --top tb_scan_capture $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan/tb_scan_capture.sv \
	  +map=$(CHECK_DIR)/capture_map.txt +se_fall_ns=51 +se_rise_ns=10 > $(CHECK_DIR)/scan_capture_late_fall.log 2>&1
	grep -o 'FAIL scan capture: [1-9][0-9]* mismatches.*' $(CHECK_DIR)/scan_capture_late_fall.log
	python3 scripts/plant_capture_fault.py $(SCAN_NETLIST) $(CHECK_DIR)/planted.v \
	  'u_tsync.u_gray_sync.stage1[3]' 'u_tsync.u_gray_sync.stage1[4]'
	! $(NETLIST_SIM) --top tb_scan_capture $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_DIR)/planted.v tests/scan/tb_scan_capture.sv \
	  +map=$(CHECK_DIR)/capture_map.txt > $(CHECK_DIR)/scan_capture_planted.log 2>&1
	grep -q 'FAIL u_tsync.u_gray_sync.stage1\[3\]' $(CHECK_DIR)/scan_capture_planted.log
	echo "planted fault: $$(grep -c 'FAIL u_' $(CHECK_DIR)/scan_capture_planted.log) mismatches, so the test fails on it as it must"

# SIGN-OFF AND PROJECT CHECKS
# The whole sign-off run of each release on its final layout, then the
# project's own checks of what sign-off does not measure.
signoff-1.4: r14-layout
	tail -n +4 signoff/power_sources.toml | cmp -s - $(FLOW_RESULTS)/power_sources.toml \
	  || (echo "signoff/power_sources.toml does not match the layout: run make power-sources and commit it"; exit 1)
	signoff run $(SIGNOFF_CONFIG_1_4) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k r14-checks

r14-checks:
	$(MAKE) -k skew-test scan-en-report clock-report hold-report xcheck scan-shift capture-test size-report equivalence \
	  CLOCK_MODES="func shift capture" CLOCK_DEF_FILE=$(R14_FINAL_DEF) CLOCK_OUT_DIR=$(R14_DIR) \
	  HOLD_CAPTURE_PATTERN='$(CAPTURE_FIRST_STAGES)' \
	  FINAL_ODB=$(R14_RESULTS)/6_final.odb FINAL_SDC=$(R14_RESULTS)/6_final.sdc FINAL_DEF=$(R14_FINAL_DEF) \
	  CHECK_DIR=$(R14_DIR)/checks EQ_NETLIST=$(R14_DIR)/checks/final.v \
	  EQ_DIR=$(realpath build)/signoff/equivalence_1_4

r14-crossing-margins: $(R14_FINAL_DEF)
	$(MAKE) crossing-margins MARGIN_DEF=$(R14_FINAL_DEF) MARGIN_SDC=$(R14_SDC) MARGIN_DIR=$(R14_DIR)/margins

r14-views: $(R14_FINAL_DEF)
	$(MAKE) views VIEWS_ODB=$(R14_RESULTS)/6_final.odb VIEWS_GDS=$(R14_RESULTS)/6_final.gds \
	  VIEWS_SDC_DIR=constraints VIEWS_DIR=$(R14_DIR)/views VIEWS_WORK=$(R14_DIR)/views_work

signoff-2.2: g22-layout
	tail -n +4 signoff/power_sources.toml | cmp -s - $(GRADE90_RESULTS)/power_sources.toml \
	  || (echo "signoff/power_sources.toml does not match the grade's layout"; exit 1)
	signoff run $(SIGNOFF_CONFIG_2_2) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k g22-checks

g22-checks:
	$(MAKE) -k grade90-skew-test scan-en-report clock-report hold-report xcheck scan-shift capture-test size-report grade90-equivalence \
	  SCAN_EN_DEF=$(G22_FINAL_DEF) SCAN_EN_SDC=$(GRADE90_SDC_DIR)/capture.sdc SCAN_EN_DIR=$(G22_DIR)/scan_en \
	  CLOCK_MODES="$(GRADE90_MODES)" CLOCK_DEF_FILE=$(G22_FINAL_DEF) CLOCK_SDC_DIR=$(GRADE90_SDC_DIR) \
	  CLOCK_OUT_DIR=$(G22_DIR) HOLD_CAPTURE_PATTERN='$(CAPTURE_FIRST_STAGES)' \
	  FINAL_ODB=$(G22_RESULTS)/6_final.odb FINAL_SDC=$(G22_RESULTS)/6_final.sdc \
	  FINAL_DEF=$(G22_FINAL_DEF) CHAIN_FILE=$(GRADE90_RESULTS)/scan_chains.txt \
	  CHECK_DIR=$(G22_DIR)/checks SIZE_NETLIST=$(GRADE90_SYNTH) \
	  EQ_NETLIST=$(G22_DIR)/checks/final.v

g22-crossing-margins: $(G22_FINAL_DEF)
	$(MAKE) crossing-margins MARGIN_DEF=$(G22_FINAL_DEF) MARGIN_SDC=$(GRADE90_SDC) MARGIN_DIR=$(G22_DIR)/margins

g22-views: $(G22_FINAL_DEF)
	$(MAKE) views VIEWS_ODB=$(G22_RESULTS)/6_final.odb VIEWS_GDS=$(G22_RESULTS)/6_final.gds \
	  VIEWS_SDC_DIR=$(GRADE90_SDC_DIR) VIEWS_DIR=$(G22_DIR)/views VIEWS_WORK=$(G22_DIR)/views_work
