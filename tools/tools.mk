# SYNTHESIS
SYNTH_RUN = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# The stock flow runs on the router's OpenROAD-compatible binary.
PNR_EXE = /usr/local/bin/laypnr
PNR_SCRIPT_RUN = $(PNR_EXE) -exit -no_init

# EQUIVALENCE
# scan_out is gated by scan_mode, so with scan_mode held at 0 it stays in
# both designs and is compared as a constant.
# The checker refuses inputs reached through a link and inputs in its own
# working folder, so it runs in the real folder with its inputs one below.
EQ_DIR = $(realpath build)/signoff/equivalence
EQ_WALL_S = 3600
EQ_CLOCKS = core_clk, hclk, tb_clk, scan_clk
EQ_SOURCES_STAMP = build/synth/inputs.sha
EQ_STAGES = build/synth/stages

$(EQ_DIR)/in/ref.v: $(EQ_SOURCES_STAMP)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB) $(MACRO_LIBS)) --findings $(EQ_DIR)/in/ref.found \
	  -o $@ $(RTL_FILES)

equivalence: $(EQ_DIR)/in/ref.v $(EQ_NETLIST)
	rm -rf $(EQ_DIR)/in/stages $(EQ_DIR)/report.json
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(realpath $(SLOW_LIB) $(MACRO_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml

# SIMULATION
# Four-state run of the bench from X, to see that no control output stays
# unknown after reset.
SIM_DIR = build/signoff/sim
sim:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_FILES) $(RTL_FILES) > $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --threads $(THREADS) +test=workload

.PHONY: equivalence sim

# NETLIST SIMULATION
# Netlist runs from X with the kit's cell models, without timing.
NETLIST_SIM = poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads $(THREADS)

# RTL SIMULATION
# One testbench run on RTL: $(1) is the file list, $(2) the top and $(3)
# the seed. Library cells that the RTL names run from the kit's models
# without timing.
RTL_SIM = poppy sim --threads 1 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -f $(1) --top $(2) --seed $(3)
