FLOOR_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOOR_DIR)/..)

export DESIGN_NAME = detmold_tpu
export DESIGN_NICKNAME = detmold_tpu
export PLATFORM = sky130hd
export NUM_CORES ?= 4

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/detmold_tpu.v
export SDC_FILE ?= $(PROJECT_DIR)/build/synth/detmold_tpu.sdc

# LIBRARIES
# SRAM timing views are run-time copies of the typical views without the
# 0.04 ns pin slew limit, and serve both corners.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_DIR ?= $(PROJECT_DIR)/build/lib
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS ?= $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# FLOORPLAN
# The outline is the one frozen with the RTL, which outline.py sized from
# release 1.0's synthesized cell area (45% at 1.4:1); both grades keep it,
# and with it the pin positions. Pins are placed by script with the
# floorplan: with FOOTPRINT_TCL set, the flow skips its own pin placer and
# the placement without pins.
export DIE_AREA = 0 0 2778.4 1994.96
export CORE_AREA = 10.12 10.12 2768.28 1984.84
export FOOTPRINT_TCL = $(FLOOR_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOOR_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export POST_FLOORPLAN_TCL = $(FLOOR_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOOR_DIR)/tapcell.tcl
export PDN_TCL = $(FLOOR_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOOR_DIR)/power_sources.tcl
export POWER_SOURCES_FILE = $(RESULTS_DIR)/power_sources.toml

# SCAN
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 450
export SCAN_TAIL_EXCLUDE = stage1 ^u_clocks   # synchronizer first stages, reset synchronizers
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt

# PLACEMENT
# The logic band is about 16% full. At 0.55 the placer packed the logic
# between and above the register banks and global routing overflowed there.
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement buffered for slew and load at its intermediate
# positions (+40% of cell area at density 0.35, 54,060 cells after routing).
# It now leaves the netlist alone, and the repair after placement buffers
# at the final positions (34,296 cells placed, WNS +0.46 ns).
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOOR_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOOR_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOOR_DIR)/place_padding.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOOR_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOOR_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC := $(SDC_FILE)
export CTS_MAX_SKEW = 0.3
# The tree builder times slew at ss, and the 150 ps limit holds at tt. At
# the register clock pins tt slew is about 1/1.5 of ss slew, so 0.2 ns here
# leaves about 0.135 ns at tt, with room for routing.
export CTS_MAX_SLEW = 0.2
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(FLOOR_DIR)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOOR_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOOR_DIR)/post_global_route.tcl
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
