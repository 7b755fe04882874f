export DESIGN_NAME = lmm
export DESIGN_NICKNAME = lmm
export PLATFORM = sky130hd

LMM_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
LMM_VIEWS_DIR ?= $(LMM_ROOT)/build/views
export LMM_ROOT
export LMM_VIEWS_DIR
FLOW_DIR := $(LMM_ROOT)/flow

export VERILOG_FILES ?= $(sort $(wildcard $(LMM_ROOT)/rtl/*.v))
export SDC_FILE ?= $(LMM_ROOT)/constraints/lmm.sdc

# macros
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach macro,$(SRAM_MASTERS),$(LMM_VIEWS_DIR)/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MASTERS),$(LMM_VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(macro).gds)

# corners
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
# synthesis maps against the slow corner
override LIB_FILES = $(SLOW_LIB_FILES)
export LIB_FILES
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
# the lane and refactorization schedules are constant tables (9,344 bits at two lanes), mapped to gates
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan: cell area after scan, in um2, from the first synthesis at two lanes
# (584,000 um2 of standard cells) with 18% for scan flip-flops and repair buffers
export LMM_CELL_AREA = 690000
export LMM_TAP_AREA = 50000
export LMM_SPARE_SHARE = 0.03
export LMM_UTILIZATION = 0.45
export LMM_CORE_MARGIN = 10.12
export LMM_MACRO_HALO = 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(LMM_MACRO_HALO) $(LMM_MACRO_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export LMM_SPARE_RADIUS = 60
export LMM_MAX_WIRE_LENGTH = 800
# capture registers of the ring's and the tables' read ports stand beside their pins
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/read_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/read_registers_free.tcl
# spares follow the repair buffers too, so they and the chains go in once placement is resized
export POST_RESIZE_TCL = $(FLOW_DIR)/resized.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_map.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

export SKIP_REPORT_METRICS ?= 0

# clock tree: both corners are repaired in the post-tree hook, after the SDC is read again
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# non-default rules on the tree break repair after it (ODB-0445) and global routing (GRT-0183)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none

# antennas: the global-route hook repairs with a ratio margin, so the stock pass without one is off
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# final report: the notch's system obstructions stay in the DEF
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
