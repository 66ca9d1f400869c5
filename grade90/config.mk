GRADE_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(GRADE_DIR)/..)
FLOOR_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = detmold_tpu
export DESIGN_NICKNAME = detmold_tpu
export PLATFORM = sky130hd
export NUM_CORES ?= 4

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/grade90/synth/detmold_tpu.v
export SDC_FILE ?= $(PROJECT_DIR)/build/grade90/synth/detmold_tpu.sdc

# LIBRARIES
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_DIR ?= $(PROJECT_DIR)/build/synth/macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS ?= $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# FLOORPLAN
# Changed: the outline is the 79 MHz grade's die and core, not one sized from
# this netlist, so that either grade fits the same place with the same pins.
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
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOOR_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOOR_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOOR_DIR)/place_padding.tcl
# Changed: the core reset trees, the DE read into the bank addresses and the
# channel output strip are buffered and placed by design ahead of the first
# repair, and kept from every later one.
export PRE_RESIZE_TCL = $(GRADE_DIR)/flow/designed_nets.tcl

# CLOCK TREE
# Changed: the grade's own tree hooks, with an inverter trunk and the
# registers north of the logic band on the SRAM branches.
export PRE_CTS_TCL = $(GRADE_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(GRADE_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC := $(SDC_FILE)
export CTS_MAX_SKEW = 0.3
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
