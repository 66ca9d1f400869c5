# HAND-OFF VIEWS
# Views of the current release's routed block for chip integration.
VIEWS_ODB = $(R14_RESULTS)/6_final.odb
VIEWS_GDS = $(R14_RESULTS)/6_final.gds
VIEWS_SDC_DIR = constraints
VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift capture
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Extraction corner of each library corner: max RC at ss, nominal at tt, min at ff.
rc_ss_100C_1v60 = max
rc_tt_025C_1v80 = nom
rc_ff_n40C_1v95 = min
view_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre
view_spef = $(if $(filter nom,$(1)),$(VIEWS_WORK),$(VIEWS_DIR))/$(TOP)_$(1).spef
view_libs = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(MACRO_LIBS)

VIEW_FILES = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
  $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pwr.v $(VIEWS_DIR)/$(TOP)_max.spef $(VIEWS_DIR)/$(TOP)_min.spef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEWS_DIR)/compare.txt

.PHONY: views
views: $(VIEW_FILES)
	python3 scripts/views/check_views.py --top $(TOP) $(VIEW_FILES)

# GDS
# The stream of the layout with the SRAMs merged, the one sign-off reads.
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# NETLISTS, ABSTRACT AND PARASITICS
VIEWS_EXPORT = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pwr.v $(VIEWS_WORK)/abstract.lef

$(VIEWS_EXPORT) &: $(VIEWS_ODB) scripts/views/export.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_POWER_NETLIST=$(VIEWS_DIR)/$(TOP).pwr.v \
	  VIEWS_ABSTRACT=$(VIEWS_WORK)/abstract.lef \
	  $(PNR_SCRIPT_RUN) scripts/views/export.tcl > $(VIEWS_WORK)/export.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/export.log; exit 1)

# The parasitics are extracted from the final DEF as sign-off and the ECO
# extract them. The router's own extraction read 2.8% more capacitance in
# all, and on some long nets in the ECO none at all.
$(VIEWS_WORK)/final.def: $(VIEWS_ODB)
	mkdir -p $(@D)
	DEF_SOURCE_ODB=$< DEF_OUTPUT=$@ $(PNR_SCRIPT_RUN) flow/export_def.tcl > $(VIEWS_WORK)/final_def.log 2>&1

define view_extraction
$(call view_spef,$(1)): $(VIEWS_WORK)/final.def flow/extract_parasitics.tcl
	mkdir -p $$(@D)
	EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(VIEWS_WORK)/final.def EXTRACT_RULES=$(call view_rules,$(1)) \
	  EXTRACT_SPEF=$$@ openroad -exit -no_init flow/extract_parasitics.tcl > $(VIEWS_WORK)/extract_$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/extract_$(1).log; exit 1)
	test -s $$@
endef
$(foreach rc,max nom min,$(eval $(call view_extraction,$(rc))))

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/abstract.lef scripts/views/abstract_lef.py
	python3 scripts/views/abstract_lef.py $< --output $@

# TIMING MODELS
# Each corner is written in a session of its own, since with several corners
# loaded the fast model takes the slow clock-to-output and hides hold. The
# driving cell is left out of the constraints, or its delay would stand in
# every arc.
$(VIEWS_WORK)/func_model.sdc: $(VIEWS_SDC_DIR)/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_WORK)/model_check.v: $(VIEWS_DIR)/$(TOP).v scripts/views/model_check.py
	python3 scripts/views/model_check.py wrapper $< --top $(TOP) --output $@

define corner_views
$(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_WORK)/$(1)/block_figures.txt $(VIEWS_WORK)/$(1)/arrivals_model.txt &: \
    $(VIEWS_ODB) $(call view_spef,$(rc_$(1))) $(VIEWS_WORK)/func_model.sdc scripts/views/corner_timing.tcl \
    scripts/views/timing_model.tcl
	mkdir -p $(VIEWS_WORK)/$(1)
	VIEWS_LIBS="$(call view_libs,$(1))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call view_spef,$(rc_$(1))) \
	  VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_ARRIVALS=$(VIEWS_WORK)/$(1)/arrivals_model.txt \
	  VIEWS_MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib VIEWS_MODEL_NAME=$(TOP)_$(1) \
	  VIEWS_FIGURES=$(VIEWS_WORK)/$(1)/block_figures.txt \
	  $(PNR_SCRIPT_RUN) scripts/views/timing_model.tcl > $(VIEWS_WORK)/$(1)/model.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/$(1)/model.log; exit 1)

# The model's clock-to-output arcs carry no derate while its setup and hold
# arcs do, so the wrapper keeps the mode's derates, as the top's own
# constraints will.
$(VIEWS_WORK)/$(1)/model_check.sdc: $(VIEWS_WORK)/func_model.sdc $(VIEWS_WORK)/$(1)/arrivals_model.txt \
    scripts/views/standalone_sdc.py
	python3 scripts/views/standalone_sdc.py $$< --ports-only --arrivals $(1)=$(VIEWS_WORK)/$(1)/arrivals_model.txt \
	  --output $$@

$(VIEWS_WORK)/$(1)/model_figures.txt: $(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_WORK)/model_check.v \
    $(VIEWS_WORK)/$(1)/model_check.sdc $(VIEWS_WORK)/$(1)/block_figures.txt scripts/views/model_check.tcl
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib \
	  VIEWS_WRAPPER=$(VIEWS_WORK)/model_check.v VIEWS_WRAPPER_TOP=$(TOP)_model_check VIEWS_CORNER=$(1) \
	  VIEWS_SDC=$(VIEWS_WORK)/$(1)/model_check.sdc VIEWS_FIGURES=$(VIEWS_WORK)/$(1)/block_figures.txt \
	  VIEWS_MODEL_FIGURES=$$@ $(PNR_SCRIPT_RUN) scripts/views/model_check.tcl > $(VIEWS_WORK)/$(1)/model_check.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/$(1)/model_check.log; exit 1)

$(VIEWS_WORK)/$(1)/arrivals_%.txt: $(VIEWS_SDC_DIR)/%.sdc $(VIEWS_ODB) $(call view_spef,$(rc_$(1))) \
    scripts/views/corner_timing.tcl
	mkdir -p $$(@D)
	VIEWS_LIBS="$(call view_libs,$(1))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call view_spef,$(rc_$(1))) \
	  VIEWS_SDC=$$< VIEWS_ARRIVALS=$$@ \
	  $(PNR_SCRIPT_RUN) scripts/views/corner_timing.tcl > $(VIEWS_WORK)/$(1)/arrivals_$$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/$(1)/arrivals_$$*.log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/$(corner)/arrivals_$(mode).txt))

# STAND-ALONE CONSTRAINTS
# The reference register that the sign-off helper picks for each clock is
# written out per corner, so that nothing from the installed tools is sourced.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_SDC_DIR)/%.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(corner)/arrivals_%.txt) \
    scripts/views/standalone_sdc.py
	python3 scripts/views/standalone_sdc.py $< \
	  $(foreach corner,$(VIEW_CORNERS),--arrivals $(corner)=$(VIEWS_WORK)/$(corner)/arrivals_$*.txt) --output $@

# COMPARISON
$(VIEWS_DIR)/compare.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(corner)/block_figures.txt \
    $(VIEWS_WORK)/$(corner)/model_figures.txt) scripts/views/model_check.py
	python3 scripts/views/model_check.py compare \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner),$(VIEWS_WORK)/$(corner)/block_figures.txt,$(VIEWS_WORK)/$(corner)/model_figures.txt) \
	  --output $@
