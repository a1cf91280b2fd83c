TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = vmap_top
export DESIGN_NICKNAME = vmap_top
export PLATFORM = asap7

# netlist and constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/vmap_top/vmap_top.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# kit views, the top's SRAMs and the slice's abstract
export ASAP7_USE_VT = RVT SLVT
TOP_SRAMS = fakeram_256x64 fakeram7_64x256
TOP_SLICE_LEF ?= $(PROJECT_ROOT)/build/slice/vmap_slice.lef
TOP_SLICE_LIB_SLOW ?= $(PROJECT_ROOT)/build/slice/vmap_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(PROJECT_ROOT)/build/slice/vmap_slice_fast.lib
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_SLICE_LEF)
TOP_SRAM_LIBS = $(foreach macro,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_SLOW)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_FAST)

# floorplan: four slices round a horizontal spine at mid height, in a die of 460 x 326 um. Two slices
# of 224.154 um leave 11.69 um of width for the three channels, and two of 129.06 um leave 67.88 um of
# height. The slices stand 1.19 um from the die's edge, where the rows end, so that the spine is 65.5 um
# high. The horizontal wires past the SRAM row have only the strips above and below it and M6 over it.
export TOP_WEST_CHANNEL ?= 6.0
export TOP_MIDDLE_CHANNEL ?= 3.0
export TOP_EAST_CHANNEL ?= 2.692
export TOP_EDGE_CHANNEL ?= 1.19
export TOP_SPINE_HEIGHT ?= 65.50
TOP_SLICE_SIZE := $(shell awk '/^MACRO vmap_slice/ { found = 1 } found && $$1 == "SIZE" { print $$2, $$4; exit }' $(TOP_SLICE_LEF))
export TOP_DIE_WIDTH := $(shell echo $(TOP_SLICE_SIZE) | awk '{ printf "%.3f", $(TOP_WEST_CHANNEL) + 2 * $$1 + $(TOP_MIDDLE_CHANNEL) + $(TOP_EAST_CHANNEL) }')
export TOP_DIE_HEIGHT := $(shell echo $(TOP_SLICE_SIZE) | awk '{ printf "%.3f", 2 * $(TOP_EDGE_CHANNEL) + 2 * $$2 + $(TOP_SPINE_HEIGHT) }')
TOP_MARGIN := 1.08
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell awk 'BEGIN { printf "%.3f %.3f", $(TOP_DIE_WIDTH) - $(TOP_MARGIN), $(TOP_DIE_HEIGHT) - $(TOP_MARGIN) }')
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# macros and keep-outs
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TOP_COMPLETION_GAP ?= 40.0
export TOP_VOLUME_GAP ?= 6.0
export TOP_VOLUME_MARGIN ?= 1.0
export TOP_REPEATER_BAND ?= 1.2
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0

# Scan flops replace plain ones before anything is placed, and sixteen chains, each a top segment that ends
# in one slice chain, are stitched once global placement has placed the pins. Stitched later, on the legal
# placement, the stitcher's partition came out unbalanced in two of three runs (45 to 1,558 flops a chain).
# After the placement's repair, place_scan.tcl mends on the legal placement the hops that moves have made long.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_tie.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/place_scan.tcl
export SCAN_CHAINS = 16
export SCAN_REPORT ?= $(PROJECT_ROOT)/build/top/scan_chains.rpt

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_check.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY ?= 0.65
export TNS_END_PERCENT = 100

# clock tree: the trunk and the H-tree down to a leaf in each half are placed by hand, the trees below the
# leaves by the tree builder, and repair runs in our own hook once the constraints are read against the tree
export TOP_SDC = $(SDC_FILE)
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
export TOP_TRUNK_SPLIT_BUFFER = BUFx24_ASAP7_75t_R
export TOP_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export TOP_LATE_INPUTS = fill_valid fill_data* fill_id* fill_beat* fill_last nf_ready wb_ready
export TOP_LATE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export TOP_LATE_SLACK = 100
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 5

# routing and the final report
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export SKIP_REPORT_METRICS = 1
