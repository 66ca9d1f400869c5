# RELEASE 1.1
# The host bridge takes the AHB slave's synchronized reset in place of the
# hresetn port, and the release of hresetn is timed as a bus input. The
# sources of release 1.0 stay as they are. Their patched copies live in
# build/eco/src, and the change is made on release 1.0's routed database.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/func_sdc.patch eco/tb.patch eco/design_json.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SDC = $(ECO_SRC)/constraints/func.sdc
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SYNTH = $(ECO_DIR)/synth/$(TOP).v
ECO_VARIANT = release_1_1
ECO11_RESULTS = $(FLOW_WORK)/results/sky130hd/$(TOP)/$(ECO_VARIANT)
ECO11_OBJECTS = $(FLOW_WORK)/objects/sky130hd/$(TOP)/$(ECO_VARIANT)
ECO_FINAL_DEF = $(ECO_DIR)/final.def
SIGNOFF_CONFIG_1_0 = signoff/detmold_tpu.toml
SIGNOFF_CONFIG_1_1 = signoff/detmold_tpu_1_1.toml
# SIGNOFF_FLAGS=--release runs a release's sign-off under the release bars.
SIGNOFF_FLAGS ?=

.PHONY: eco-src eco-synth eco-layout eco-bench eco-equivalence signoff-1.0 signoff-1.1 eco-checks

# PATCHED SOURCES
# The copies hold every RTL, bench and constraint file, and design.json
# names them, so the bench and sign-off read the 1.1 sources alone.
$(ECO_DIR)/src.sha: $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES) constraints/func.sdc constraints/shift.sdc design.json FORCE
	$(stamp)

$(ECO_DESIGN) $(ECO_SDC) $(ECO_SRC)/constraints/shift.sdc &: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  moved = lambda path: sys.argv[2] + "/" + path if path.split("/")[0] in ("rtl", "tb", "constraints") else path; \
	  d["files"] = [moved(p) for p in d["files"]]; d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
	  d["flow"]["sdc"] = [moved(p) for p in d["flow"]["sdc"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DESIGN)

eco-src: $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The new netlist is the reference for equivalence with the changed layout.
$(ECO_SYNTH): $(ECO_DESIGN) tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(@D)/macros
	mkdir -p $(@D)
	cp -r $(MACRO_DIR) $(@D)/macros
	$(SYNTH_RUN) $(@D) $(ECO_SDC) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)

eco-synth: $(ECO_SYNTH)

# BENCH ON THE PATCHED SOURCES
eco_list = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join($(1)))')

eco-bench: $(ECO_DESIGN)
	$(MAKE) bench BENCH_DIR=$(ECO_DIR)/bench RTL_FILES="$(call eco_list,d["files"])" \
	  BENCH_FILES="$(call eco_list,d["bench"]["files"])" \
	  BENCH_RUNS="$(call eco_list,[p[1:] for p in d["bench"]["plusargs"]])"

# EQUIVALENCE OF THE ECO LAYOUT WITH THE PATCHED RTL
eco-equivalence: $(ECO_SYNTH)
	$(MAKE) equivalence EQ_DIR=$(realpath build)/signoff/equivalence_1_1 \
	  EQ_NETLIST=$(ECO_DIR)/checks/final.v EQ_STAGES=$(ECO_DIR)/synth/stages \
	  EQ_SOURCES_STAMP=$(ECO_DIR)/src.sha RTL_FILES="$(ECO_RTL_FILES)" \
	  CHECK_DIR=$(ECO_DIR)/checks FINAL_ODB=$(ECO11_RESULTS)/6_final.odb

# ECO ON THE ROUTED DATABASE
# Release 1.0's final layout is extracted as sign-off extracts it, the
# bridge synchronizer is rewired, the held flag gets its removal margin, and
# only the changed nets are routed again.
$(ECO11_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(ECO_SDC) eco/reset_release.tcl
	mkdir -p $(ECO11_RESULTS) $(ECO11_OBJECTS)
	DEF_SOURCE_ODB=$(ECO_RESULTS)/6_final.odb DEF_OUTPUT=$(ECO11_OBJECTS)/start.def \
	  $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(ECO11_OBJECTS)/start_def.log 2>&1
	for corner in slow fast; do \
	  rules=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$$( [ $$corner = slow ] && echo max || echo min ).calibre; \
	  EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(ECO11_OBJECTS)/start.def EXTRACT_RULES=$$rules \
	    EXTRACT_SPEF=$(ECO11_OBJECTS)/start_$$corner.spef \
	    openroad -exit -no_init flow/extract_parasitics.tcl > $(ECO11_OBJECTS)/start_$$corner.log 2>&1 & \
	done; wait
	test -s $(ECO11_OBJECTS)/start_slow.spef && test -s $(ECO11_OBJECTS)/start_fast.spef
	ECO_INPUT_ODB=$(ECO_RESULTS)/6_final.odb ECO_OUTPUT_ODB=$@ ECO_WORK_DIR=$(ECO11_OBJECTS) \
	  ECO_SLOW_LIBS="$(SLOW_LIB) $(MACRO_LIBS)" ECO_FAST_LIBS="$(FAST_LIB) $(MACRO_LIBS)" \
	  ECO_SPEF_SLOW=$(ECO11_OBJECTS)/start_slow.spef ECO_SPEF_FAST=$(ECO11_OBJECTS)/start_fast.spef \
	  ECO_SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl ECO_SDC=$(ECO_SDC) \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  $(PNR_SCRIPT_RUN) eco/reset_release.tcl > $(FLOW_WORK)/eco_release_1_1.log 2>&1 \
	  || (tail -20 $(FLOW_WORK)/eco_release_1_1.log; exit 1)
	grep -E 'FLW-006[0-9]' $(FLOW_WORK)/eco_release_1_1.log

$(ECO_FINAL_DEF): $(ECO11_RESULTS)/6_1_fill.odb
	cp $(ECO_SDC) $(ECO11_RESULTS)/6_1_fill.sdc
	cp $(ECO_SDC) $(ECO11_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) SDC_FILE=$(CURDIR)/$(ECO_SDC) do-6_report do-gds
	DEF_SOURCE_ODB=$(ECO11_RESULTS)/6_final.odb DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl
	klayout -zz -rd gds=$(ECO11_RESULTS)/6_final.gds -r flow/gds_pins.py
	PICTURE_LEFS="$(FINAL_PICTURE_LEFS)" PICTURE_DEF=$@ PICTURE_RESOLUTION=5 \
	  PICTURE_FILE=$(ECO_DIR)/final.png QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl

eco-layout: eco
	$(MAKE) $(ECO_FINAL_DEF) $(ECO_SYNTH)

# SIGN-OFF
# make signoff runs release 1.1, and signoff-1.0 keeps release 1.0's run.
signoff-1.1: eco-layout
	tail -n +4 signoff/power_sources.toml | cmp -s - $(FLOW_RESULTS)/power_sources.toml \
	  || (echo "signoff/power_sources.toml does not match the layout: run make power-sources and commit it"; exit 1)
	signoff run $(SIGNOFF_CONFIG_1_1) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k eco-checks

eco-checks:
	$(MAKE) -k clock-report hold-report xcheck scan-shift size-report eco-equivalence \
	  CLOCK_DEF_FILE=$(ECO_FINAL_DEF) CLOCK_SDC_DIR=$(ECO_SRC)/constraints CLOCK_OUT_DIR=$(ECO_DIR) \
	  FINAL_ODB=$(ECO11_RESULTS)/6_final.odb FINAL_SDC=$(ECO11_RESULTS)/6_final.sdc FINAL_DEF=$(ECO_FINAL_DEF) \
	  CHECK_DIR=$(ECO_DIR)/checks SIZE_NETLIST=$(ECO_SYNTH)

signoff-1.0: eco
	tail -n +4 signoff/power_sources.toml | cmp -s - $(FLOW_RESULTS)/power_sources.toml \
	  || (echo "signoff/power_sources.toml does not match the layout: run make power-sources and commit it"; exit 1)
	signoff run $(SIGNOFF_CONFIG_1_0) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k clock-report hold-report xcheck scan-shift size-report
