TOP := $(BUILD)/top
TOP_DESIGN := designs/vmap_top.json
TOP_RTL ?= $(call design_files,$(TOP_DESIGN),files)
TOP_SDC := constraints/vmap_top/vmap_top.sdc
TOP_SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib
TOP_SYNTH_LIBS := $(call kit_libs,RVT SLVT,SS) $(TOP_SRAM_LIBS)
TOP_NETLIST := $(TOP)/synthesis/vmap_top.v
TOP_CONFIG := $(PROJECT)/flow/top/config.mk
TOP_WORK := $(PROJECT)/$(TOP)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/vmap_top/base

# the slice is a black box here: its own file gives the ports, and the rest of its RTL is left out.
TOP_SYNTH_RTL = $(filter-out rtl/slice/% models/%,$(TOP_RTL)) rtl/slice/vmap_slice.sv

# the TAP keeps its asynchronous test reset, so the top may use the one flop with a clear
TOP_DONT_USE := $(filter-out DFFASRHQN*_ASAP7*,$(DONT_USE))

# The top is built on the views that the slice flow writes, and its stages are keyed on the slice's
# own stage keys, which make knows before it builds anything, so that one invocation that rebuilds the
# slice also rebuilds the top after it. TOP_SLICE_DIR=build/top/abstract builds it instead on a stand-in
# abstract made from the slice's planned outline, its grid script and its port budget.
SLICE_VIEWS := $(BUILD)/slice
TOP_ABSTRACT := $(TOP)/abstract
TOP_SLICE_DIR ?= $(SLICE_VIEWS)
TOP_SLICE_LEF := $(TOP_SLICE_DIR)/vmap_slice.lef
TOP_SLICE_LIB_SLOW := $(TOP_SLICE_DIR)/vmap_slice_slow.lib
TOP_SLICE_LIB_FAST := $(TOP_SLICE_DIR)/vmap_slice_fast.lib
TOP_SLICE_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
ifeq ($(TOP_SLICE_DIR),$(SLICE_VIEWS))
TOP_SLICE_BUILT := $(SLICE)/views.key
TOP_SLICE_STATE := $(SLICE_VIEWS_KEY)
else
TOP_SLICE_BUILT := $(if $(filter $(TOP_ABSTRACT),$(TOP_SLICE_DIR)),$(TOP_ABSTRACT)/vmap_slice.lef)
TOP_SLICE_STATE := $(call digest,$(TOP_SLICE_VIEWS),$(TOP_SLICE_DIR))
endif

TOP_ORFS = $(call orfs,$(TOP_CONFIG),$(TOP_WORK)) \
	PROJECT_ROOT=$(PROJECT) SYNTH_NETLIST_FILES=$(PROJECT)/$(TOP_NETLIST) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	TOP_SLICE_LEF=$(PROJECT)/$(TOP_SLICE_LEF) \
	TOP_SLICE_LIB_SLOW=$(PROJECT)/$(TOP_SLICE_LIB_SLOW) \
	TOP_SLICE_LIB_FAST=$(PROJECT)/$(TOP_SLICE_LIB_FAST)
TOP_LEFS = $(KIT_LEFS) $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x256.lef $(TOP_SLICE_LEF)

TOP_SYNTH_KEY := $(call digest,$(TOP_SYNTH_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(TOP_SYNTH_RTL) $(TOP_SYNTH_LIBS) $(TOP_DONT_USE))
TOP_SCAN := $(wildcard flow/scan/*.tcl)
TOP_FLOORPLAN_KEY := $(call digest,$(addprefix flow/top/,config.mk macros.tcl pins.tcl pdn.tcl pdn_check.tcl) $(TOP_SCAN) $(TOP_SDC),$(TOP_SYNTH_KEY) $(TOP_DONT_USE) $(TOP_SLICE_STATE))
TOP_PLACE_KEY := $(call digest,flow/top/config.mk flow/top/scan_tie.tcl flow/top/scan_stitch.tcl flow/top/place_scan.tcl $(TOP_SCAN),$(TOP_FLOORPLAN_KEY) repair)
TOP_CTS_KEY := $(call digest,$(addprefix flow/top/,clock_trunk.tcl cts.tcl),$(TOP_PLACE_KEY))
TOP_GRT_KEY := $(call digest,flow/top/fastroute.tcl,$(TOP_CTS_KEY))
TOP_ROUTE_KEY := $(call digest,,$(TOP_GRT_KEY))
TOP_ECO_KEY := $(call digest,flow/top/eco.tcl flow/top/eco_window.tcl flow/top/port_buffers.tcl flow/top/top.mk scripts/extract_spef.tcl,$(TOP_ROUTE_KEY))
TOP_SLICE_GDS := $(SLICE_VIEWS)/vmap_slice.gds
TOP_FILL_CELLS := $(foreach vt,R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
	DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
TOP_FINAL_KEY := $(call digest,flow/top/final_report.tcl flow/top/east_strap.tcl,$(TOP_ECO_KEY) $(TOP_SLICE_STATE))
$(call expire,$(TOP)/synth.key,$(TOP_SYNTH_KEY))
$(call expire,$(TOP)/floorplan.key,$(TOP_FLOORPLAN_KEY))
$(call expire,$(TOP)/place.key,$(TOP_PLACE_KEY))
$(call expire,$(TOP)/cts.key,$(TOP_CTS_KEY))
$(call expire,$(TOP)/grt.key,$(TOP_GRT_KEY))
$(call expire,$(TOP)/route.key,$(TOP_ROUTE_KEY))
$(call expire,$(TOP)/eco.key,$(TOP_ECO_KEY))
$(call expire,$(TOP)/final.key,$(TOP_FINAL_KEY))

.PHONY: synth-top abstract-top floorplan-top place-top cts-top grt-top route-top eco-top final-top
.PHONY: early-top check-floorplan-top check-chains-top bench-top
synth-top: $(TOP)/synth.key
$(TOP)/synth.key: SYNTH_DONT_USE = $(TOP_DONT_USE)
abstract-top: $(TOP_ABSTRACT)/vmap_slice.lef
floorplan-top: $(TOP)/floorplan.key
place-top: $(TOP)/place.key
cts-top: $(TOP)/cts.key
grt-top: $(TOP)/grt.key
route-top: $(TOP)/route.key
eco-top: $(TOP)/eco.key
final-top: $(TOP)/final.key

$(TOP)/synth.key:
	@test -n "$(TOP_RTL)" || { echo "no RTL files in $(TOP_DESIGN)"; exit 1; }
	mkdir -p $(TOP)/synthesis
	$(call synthesize,vmap_top,$(TOP_SYNTH_RTL),$(TOP_SDC),$(TOP_SYNTH_LIBS),vmap_slice,$(TOP_NETLIST),$(TOP)/synthesis,rst_n reg_rst_n trst_n) \
		> $(TOP)/synthesis/synth.log 2>&1 || { tail -30 $(TOP)/synthesis/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(TOP)/synthesis/synth.log || true
	echo $(TOP_SYNTH_KEY) > $@

# stand-in views of the slice: its ports from the RTL header, then outline, pins, grid and arcs
$(TOP_ABSTRACT)/vmap_slice.lef: rtl/slice/vmap_slice.sv rtl/common/vmap_pkg.sv flow/top/slice_abstract.tcl flow/slice/pdn.tcl
	mkdir -p $(TOP_ABSTRACT)
	awk '/^module vmap_slice/ { keep = 1 } keep { print } keep && /^\);/ { print "endmodule"; exit }' \
		rtl/slice/vmap_slice.sv > $(TOP_ABSTRACT)/vmap_slice_header.sv
	TMPDIR=/tmp yosys -q -p "read_slang rtl/common/vmap_pkg.sv $(TOP_ABSTRACT)/vmap_slice_header.sv --top vmap_slice; \
		write_verilog -noattr $(TOP_ABSTRACT)/vmap_slice_ports.v" > $(TOP_ABSTRACT)/ports.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) PORTS=$(TOP_ABSTRACT)/vmap_slice_ports.v OUT=$(TOP_ABSTRACT) SLICE_FLOW=flow/slice \
		SLICE_CORE_WIDTH=250.02 SLICE_CORE_HEIGHT=154.17 CORE_PERIOD=714 \
		$(PNR_RUN) flow/top/slice_abstract.tcl > $(TOP_ABSTRACT)/abstract.log 2>&1 || { tail -20 $(TOP_ABSTRACT)/abstract.log; exit 1; }

$(TOP_ABSTRACT)/vmap_slice_slow.lib $(TOP_ABSTRACT)/vmap_slice_fast.lib: $(TOP_ABSTRACT)/vmap_slice.lef ;

# the stock flow takes the netlist as it stands and runs the floorplan with our hooks
$(TOP)/floorplan.key: | $(TOP_SLICE_BUILT) $(TOP)/synth.key
	rm -rf $(TOP_WORK)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(MAKE) --no-print-directory top-save STAGE=2_floorplan CONSTRAINTS=2_floorplan NAME=floorplan
	echo $(TOP_FLOORPLAN_KEY) > $@

# placement ends with a setup repair, as the slice's does
$(TOP)/place.key: | $(TOP)/floorplan.key
	$(TOP_ORFS) do-place do-3_6_place_repair_timing
	$(MAKE) --no-print-directory top-save STAGE=3_6_place_repair_timing CONSTRAINTS=3_place NAME=place
	$(MAKE) --no-print-directory top-report NAME=place
	echo $(TOP_PLACE_KEY) > $@

# the stock flow starts its tree from the placement before repair, so it is handed the repaired one
$(TOP)/cts.key: | $(TOP)/place.key
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts
	$(MAKE) --no-print-directory top-save STAGE=4_cts CONSTRAINTS=4_cts NAME=cts
	$(MAKE) --no-print-directory top-report NAME=cts TREE=1
	echo $(TOP_CTS_KEY) > $@

# Detailed routing starts only when at most TOP_GRT_OVERFLOW_MAX tracks of overflow are left. What is left
# lies thinly along the spine's edges, beside the slices' pin rows, where runs top-4 to top-6 left 197 to 205
# and the detailed router cleared all of it without a violation.
TOP_GRT_OVERFLOW_MAX ?= 300
$(TOP)/grt.key: | $(TOP)/cts.key
	$(TOP_ORFS) do-grt
	$(MAKE) --no-print-directory top-save STAGE=5_1_grt CONSTRAINTS=5_1_grt NAME=grt
	$(MAKE) --no-print-directory top-report NAME=grt TREE=1 SKIP_CONGESTION=1
	grep -A12 "Final congestion report" $(TOP_WORK)/logs/asap7/vmap_top/base/5_1_grt.log > $(TOP)/reports/grt/overflow.txt
	overflow=$$(awk '$$1 == "Total" { total = $$NF } END { print total }' $(TOP)/reports/grt/overflow.txt); \
		echo "overflow $${overflow:-unread} after global route" | tee -a $(TOP)/reports/grt.log; \
		test -n "$$overflow" && test "$$overflow" -le $(TOP_GRT_OVERFLOW_MAX) || { echo "global route overflow left"; exit 1; }
	echo $(TOP_GRT_KEY) > $@

# every routing step must end without a router violation
router_clean = violations=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(1) | tail -1); \
	echo "router violations $${violations:-unread} in $(1)"; test "$${violations:-1}" -eq 0

$(TOP)/route.key: | $(TOP)/grt.key
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call router_clean,$(TOP_WORK)/logs/asap7/vmap_top/base/5_2_route.log)
	$(MAKE) --no-print-directory top-save STAGE=5_route CONSTRAINTS=5_route NAME=route
	$(MAKE) --no-print-directory top-report NAME=route TREE=1 ROUTED=1
	echo $(TOP_ROUTE_KEY) > $@

# the last setup and hold misses of the routed layout, repaired and routed again by script, in three rounds
# Each round times the layout on OpenROAD's extraction of its DEF, which is how the sign-off timing gets its
# parasitics, and its own edits only on estimates; each later round starts from the one before's routed result, on
# whose extraction the first read setup +0.5 ps where the sign-off timing read -12.6 ps (run top-18a). The third
# round came with top-27, whose second ended at -10.1 ps on its own extraction.
TOP_ECO_CLOCK_SLEW := 55
top_eco_round = LEFS='$(TOP_LEFS)' DEF=$(TOP)/$(1).def RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(TOP)/$(1).spef \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/extract_spef.tcl > $(TOP)/$(1).spef.log 2>&1 \
		|| { tail -20 $(TOP)/$(1).spef.log; exit 1; }; \
	DB=$(TOP)/$(1).odb SDC=$(PROJECT)/$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(TOP)/$(2).odb \
		ROUTED_SPEF=$(TOP)/$(1).spef \
		SLOW_LIBS='$(call kit_libs,RVT SLVT,SS) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_SLOW)' \
		FAST_LIBS='$(call kit_libs,RVT SLVT,FF) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_FAST)' \
		DONT_USE='$(TOP_DONT_USE)' HOLD_SLACK_MARGIN=5 ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) FILL_CELLS='$(TOP_FILL_CELLS)' \
		PORT_BUFFERS='$(ECO_PORT_BUFFERS)' \
		$(PNR_RUN) flow/top/eco.tcl > $(TOP)/$(2).log 2>&1 || { tail -20 $(TOP)/$(2).log; exit 1; }; \
	grep -q "nothing to repair" $(TOP)/$(2).log || { $(call router_clean,$(TOP)/$(2).log); }
# The last round repairs the north inputs' endpoints one by one between setup at SS and hold at FF, on the
# extraction of the second round's routed result, and keeps an edit only where both checks keep the margin.
ECO_WINDOW_MARGIN := 3
ECO_WINDOW_SETUP_MARGIN := 15
# a register behind a late buffer that still misses setup may move to a later one within ECO_LATE_REACH um,
# with ECO_LATE_HOLD ps of hold to spare, while its clock pin stays under ECO_LATE_INSERTION ps (the limit is 650)
ECO_LATE_REACH := 25
ECO_LATE_HOLD := 10
ECO_LATE_INSERTION := 640
ECO_WINDOW_BUFFERS := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R
ECO_PORT_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
top_eco_window = LEFS='$(TOP_LEFS)' DEF=$(TOP)/$(1).def RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(TOP)/$(1).spef \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/extract_spef.tcl > $(TOP)/$(1).spef.log 2>&1 \
		|| { tail -20 $(TOP)/$(1).spef.log; exit 1; }; \
	DB=$(TOP)/$(1).odb SDC=$(PROJECT)/$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(TOP)/$(2).odb \
		ROUTED_SPEF=$(TOP)/$(1).spef ECO_WINDOW_MARGIN=$(ECO_WINDOW_MARGIN) ECO_WINDOW_SETUP_MARGIN=$(ECO_WINDOW_SETUP_MARGIN) ECO_WINDOW_BUFFERS='$(ECO_WINDOW_BUFFERS)' ECO_PORT_BUFFERS='$(ECO_PORT_BUFFERS)' \
		SLOW_LIBS='$(call kit_libs,RVT SLVT,SS) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_SLOW)' \
		FAST_LIBS='$(call kit_libs,RVT SLVT,FF) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_FAST)' \
		FILL_CELLS='$(TOP_FILL_CELLS)' DONT_USE='$(TOP_DONT_USE)' ECO_LATE_REACH=$(ECO_LATE_REACH) ECO_LATE_HOLD=$(ECO_LATE_HOLD) ECO_LATE_INSERTION=$(ECO_LATE_INSERTION) \
		$(PNR_RUN) flow/top/eco_window.tcl > $(TOP)/$(2).log 2>&1 || { tail -20 $(TOP)/$(2).log; exit 1; }; \
	grep "^eco_window:" $(TOP)/$(2).log | tail -3; \
	grep -q "nothing to repair" $(TOP)/$(2).log || { $(call router_clean,$(TOP)/$(2).log); }
$(TOP)/eco.key: | $(TOP)/route.key
	$(call top_eco_round,route,eco1)
	$(MAKE) --no-print-directory top-save-db NAME=eco1
	$(call top_eco_round,eco1,eco2)
	$(MAKE) --no-print-directory top-save-db NAME=eco2
	$(call top_eco_round,eco2,eco3)
	$(MAKE) --no-print-directory top-save-db NAME=eco3
	$(call top_eco_window,eco3,eco)
	cp $(TOP)/route.sdc $(TOP)/eco.sdc
	$(MAKE) --no-print-directory top-save-db NAME=eco
	$(MAKE) --no-print-directory top-report NAME=eco TREE=1 ROUTED=1
	echo $(TOP_ECO_KEY) > $@

# final layout, with the east end's VDD strap on M9 (east_strap.tcl says why it is drawn here), and its GDS
# with the slices' own merged in by KLayout
$(TOP)/final.key: | $(TOP)/eco.key $(TOP_SLICE_BUILT)
	@test -f $(TOP_SLICE_GDS) || { echo "no slice GDS at $(TOP_SLICE_GDS)"; exit 1; }
	DB=$(TOP)/eco.odb OUT=$(TOP_RESULTS)/5_route.odb $(PNR_RUN) flow/top/east_strap.tcl > $(TOP)/east_strap.log 2>&1 \
		|| { tail -20 $(TOP)/east_strap.log; exit 1; }
	grep "^east_strap.tcl:" $(TOP)/east_strap.log
	cp $(TOP)/eco.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_ORFS) do-finish do-gds ADDITIONAL_GDS=$(PROJECT)/$(TOP_SLICE_GDS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP)/final.sdc
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	$(MAKE) --no-print-directory top-save-db NAME=final
	echo $(TOP_FINAL_KEY) > $@

# database, DEF and picture of a stage
.PHONY: top-save top-save-db top-report
top-save:
	cp $(TOP_RESULTS)/$(STAGE).odb $(TOP)/$(NAME).odb
	cp $(TOP_RESULTS)/$(CONSTRAINTS).sdc $(TOP)/$(NAME).sdc
	$(MAKE) --no-print-directory top-save-db NAME=$(NAME)

top-save-db:
	DB=$(TOP)/$(NAME).odb DEF=$(TOP)/$(NAME).def $(PNR_RUN) flow/top/write_def.tcl > $(TOP)/$(NAME).def.log 2>&1
	LEFS='$(TOP_LEFS)' DEF=$(TOP)/$(NAME).def IMAGE=$(TOP)/$(NAME).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/$(NAME).png.log 2>&1 \
		|| echo "no picture of $(NAME), see $(TOP)/$(NAME).png.log"

top-report:
	mkdir -p $(TOP)/reports
	DB=$(TOP)/$(NAME).odb SDC=$(PROJECT)/$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		TREE=$(TREE) ROUTED=$(ROUTED) SKIP_CONGESTION=$(SKIP_CONGESTION) FASTROUTE_TCL=flow/top/fastroute.tcl \
		SLOW_LIBS='$(call kit_libs,RVT SLVT,SS) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_SLOW)' \
		FAST_LIBS='$(call kit_libs,RVT SLVT,FF) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_FAST)' \
		REPORTS=$(TOP)/reports/$(NAME) \
		$(PNR_RUN) flow/top/report_placed.tcl > $(TOP)/reports/$(NAME).log 2>&1
	grep -E "^(wns|tns|hold|cells|area|spine|clock|Total)" $(TOP)/reports/$(NAME).log

early-top: $(TOP)/place.key
	$(SIGNOFF) run signoff/vmap_top.toml --early $(TOP)/place.def --out $(CI)/early-top -D slice=$(TOP_SLICE_DIR) -j $(THREADS)

check-floorplan-top: $(TOP)/place.key
	LEFS='$(TOP_LEFS)' DEF=$(TOP)/place.def CONFIG=flow/top/config.mk $(PNR_RUN) scripts/check_top_floorplan.tcl

# every chain from its port through a top segment into its slice chain and out, each fault failing the target
check-chains-top: $(TOP)/place.key
	python3 scripts/check_chains.py --def $(TOP)/place.def $(addprefix --lef ,$(TOP_LEFS)) --chains 16 \
		--block 'u_slice*=$(SLICE_VIEWS)/scan_chains.rpt' --plain 'u_tap.*' --plain-clock tck

bench-top:
	rm -rf $(CI)/top-bench
	$(SIGNOFF) run signoff/vmap_top.toml --only lock,design,bench --out $(CI)/top-bench -j $(THREADS)
