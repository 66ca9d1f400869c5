# RELEASE 1.2
# Scan capture gets a mode of its own, and the first stages of the TBCLK
# crossings that miss hold in it get delay cells on release 1.1's routed
# database. Release 1.1's sources stay as they are. The 1.2 constraints are
# copies in build/eco12/src.
ECO12_DIR = build/eco12
ECO12_SRC = $(ECO12_DIR)/src
ECO12_SDC_DIR = $(ECO12_SRC)/constraints
ECO12_VARIANT = release_1_2
ECO12_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(ECO12_VARIANT)
ECO12_OBJECTS = $(FLOW_WORK)/objects/sky130hd/$(TOP)/$(ECO12_VARIANT)
ECO12_FINAL_DEF = $(ECO12_DIR)/final.def
ECO12_NETLIST = $(ECO12_DIR)/checks/final.v
SIGNOFF_CONFIG_1_2 = signoff/detmold_tpu_1_2.toml
TYPICAL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CAPTURE_FIRST_STAGES = ^u_tsync\.u_(gray|valid|ack)_sync\.stage1|^u_tbase\.(u_toggle_sync\.stage1|u_return_sync\.stage1|pre_cur|en_cur)

.PHONY: eco12-src eco12-layout eco12-checks eco12-equivalence eco12-unchanged capture-test signoff-1.2

# CONSTRAINT COPIES
$(ECO12_DIR)/src.sha: eco/capture.sdc eco/shift_sdc_1_2.patch $(ECO_DIR)/src.sha FORCE
	$(stamp)

$(ECO12_SDC_DIR)/func.sdc $(ECO12_SDC_DIR)/shift.sdc $(ECO12_SDC_DIR)/capture.sdc &: $(ECO12_DIR)/src.sha $(ECO_DESIGN)
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SDC_DIR)
	cp $(ECO_SRC)/constraints/func.sdc $(ECO_SRC)/constraints/shift.sdc $(ECO12_SDC_DIR)/
	patch -s -p1 -d $(ECO12_SRC) < eco/shift_sdc_1_2.patch
	cp eco/capture.sdc $(ECO12_SDC_DIR)/capture.sdc

eco12-src: $(ECO12_SDC_DIR)/capture.sdc

# ECO ON THE ROUTED DATABASE
# Release 1.1's final layout is extracted at ss, tt and ff as sign-off
# extracts it, each first stage that misses hold in capture gets one delay
# cell, and only the nets at those cells are routed again.
$(ECO12_RESULTS)/6_1_fill.odb: $(ECO_FINAL_DEF) $(ECO12_SDC_DIR)/capture.sdc eco/capture_hold.tcl
	mkdir -p $(ECO12_RESULTS) $(ECO12_OBJECTS)
	DEF_SOURCE_ODB=$(ECO11_RESULTS)/6_final.odb DEF_OUTPUT=$(ECO12_OBJECTS)/start.def \
	  $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(ECO12_OBJECTS)/start_def.log 2>&1
	for corner in slow typical fast; do \
	  rules=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$(case $$corner in slow) echo max;; typical) echo nom;; *) echo min;; esac).calibre; \
	  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(ECO12_OBJECTS)/start.def EXTRACT_RULES=$$rules \
	    EXTRACT_SPEF=$(ECO12_OBJECTS)/start_$$corner.spef \
	    openroad -exit -no_init flow/extract_parasitics.tcl > $(ECO12_OBJECTS)/start_$$corner.log 2>&1 & \
	done; wait
	for corner in slow typical fast; do test -s $(ECO12_OBJECTS)/start_$$corner.spef || exit 1; done
	ECO_INPUT_ODB=$(ECO11_RESULTS)/6_final.odb ECO_OUTPUT_ODB=$@ ECO_WORK_DIR=$(ECO12_OBJECTS) \
	  ECO_SLOW_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" ECO_TYPICAL_LIBS="$(TYPICAL_LIB) $(MACRO_LIBS)" \
	  ECO_FAST_LIBS="$(FAST_LIB) $(MACRO_LIBS)" ECO_SPEF_SLOW=$(ECO12_OBJECTS)/start_slow.spef \
	  ECO_SPEF_TYPICAL=$(ECO12_OBJECTS)/start_typical.spef ECO_SPEF_FAST=$(ECO12_OBJECTS)/start_fast.spef \
	  ECO_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_SDC=$(ECO12_SDC_DIR)/capture.sdc \
	  ECO_HOLD_MARGIN=0.05 ECO_FIRST_STAGES='$(CAPTURE_FIRST_STAGES)' \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(PNR_SCRIPT_RUN) eco/capture_hold.tcl > $(FLOW_WORK)/eco_release_1_2.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/eco_release_1_2.log; exit 1)
	grep -E 'FLW-00(60|70|77)' $(FLOW_WORK)/eco_release_1_2.log

$(ECO12_FINAL_DEF): $(ECO12_RESULTS)/6_1_fill.odb
	cp $(ECO_SDC) $(ECO12_RESULTS)/6_1_fill.sdc
	cp $(ECO_SDC) $(ECO12_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO12_VARIANT) SDC_FILE=$(CURDIR)/$(ECO_SDC) do-6_report do-gds
	DEF_SOURCE_ODB=$(ECO12_RESULTS)/6_final.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl
	klayout -zz -rd gds=$(ECO12_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$@ PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(ECO12_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl

eco12-layout: eco-layout
	$(MAKE) $(ECO12_FINAL_DEF) $(ECO12_SDC_DIR)/capture.sdc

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

# UNCHANGED LAYOUT
# The capture hold stage found no failing endpoint, so release 1.2's layout
# must be release 1.1's. Sign-off's frozen check judges both ECOs against
# release 1.0's layout, and this comparison checks the 1.2 stage alone.
FROZEN_START = $(ECO_FINAL_DEF)
eco12-unchanged:
	cmp $(FROZEN_START) $(ECO12_FINAL_DEF)
	grep -q 'FLW-0060\] 0 cells new or changed' $(FLOW_WORK)/eco_release_1_2.log
	echo "$(ECO12_FINAL_DEF) equals $(FROZEN_START), and the capture hold stage changed no cell"

# EQUIVALENCE OF THE ECO LAYOUT WITH THE 1.1 RTL
eco12-equivalence: $(ECO_SYNTH)
	$(MAKE) equivalence EQ_DIR=$(realpath build)/signoff/equivalence_1_2 \
	  EQ_NETLIST=$(ECO12_NETLIST) EQ_STAGES=$(ECO_DIR)/synth/stages \
	  EQ_SOURCES_STAMP=$(ECO_DIR)/src.sha RTL_FILES="$(ECO_RTL_FILES)" \
	  CHECK_DIR=$(ECO12_DIR)/checks FINAL_ODB=$(ECO12_RESULTS)/6_final.odb

# SIGN-OFF
signoff-1.2: eco12-layout
	tail -n +4 signoff/power_sources.toml | cmp -s - $(FLOW_RESULTS)/power_sources.toml \
	  || (echo "signoff/power_sources.toml does not match the layout: run make power-sources and commit it"; exit 1)
	signoff run $(SIGNOFF_CONFIG_1_2) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k eco12-checks

eco12-checks:
	$(MAKE) -k eco12-unchanged clock-report hold-report xcheck scan-shift capture-test size-report eco12-equivalence \
	  CLOCK_MODES="func shift capture" CLOCK_DEF_FILE=$(ECO12_FINAL_DEF) CLOCK_SDC_DIR=$(ECO12_SDC_DIR) \
	  CLOCK_OUT_DIR=$(ECO12_DIR) HOLD_CAPTURE_PATTERN='$(CAPTURE_FIRST_STAGES)' \
	  FINAL_ODB=$(ECO12_RESULTS)/6_final.odb FINAL_SDC=$(ECO12_RESULTS)/6_final.sdc FINAL_DEF=$(ECO12_FINAL_DEF) \
	  CHECK_DIR=$(ECO12_DIR)/checks SIZE_NETLIST=$(ECO_SYNTH)
