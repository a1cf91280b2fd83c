SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME = vmap_slice
export DESIGN_NICKNAME = vmap_slice
export PLATFORM = asap7

# netlist and constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/vmap_slice/vmap_slice.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# kit views, with RVT first for flops and clock buffers
export ASAP7_USE_VT = RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan sized for 62% utilization of placed cells and macros, with 1.08 um of margin
export SLICE_CORE_WIDTH ?= 221.994
export SLICE_CORE_HEIGHT ?= 126.9
SLICE_MARGIN := 1.08
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.3f %.3f", $(SLICE_CORE_WIDTH) + 2 * $(SLICE_MARGIN), $(SLICE_CORE_HEIGHT) + 2 * $(SLICE_MARGIN) }')
export CORE_AREA = $(SLICE_MARGIN) $(SLICE_MARGIN) $(shell awk 'BEGIN { printf "%.3f %.3f", $(SLICE_CORE_WIDTH) + $(SLICE_MARGIN), $(SLICE_CORE_HEIGHT) + $(SLICE_MARGIN) }')
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# scan flops in place of plain ones before anything is placed, and four chains stitched by place once the
# pins stand, after the first global placement
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(SLICE_FLOW_DIR)/place_scan.tcl
export SCAN_CHAINS = 4
export SCAN_REPORT ?= $(PROJECT_ROOT)/build/slice/scan_chains.rpt

# macros and keep-outs
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export SLICE_MACRO_GAP ?= 8.0
export SLICE_MACRO_SPACING ?= 2.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_PLACE_HALO = 1.0 2.0

# power grid
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/pdn_gaps.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY ?= 0.55
export TNS_END_PERCENT = 100

# later stages keep their settings apart, so that a change there reruns only from that stage
include $(SLICE_FLOW_DIR)/clock.mk
include $(SLICE_FLOW_DIR)/route.mk
