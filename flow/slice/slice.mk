SLICE := $(BUILD)/slice
SLICE_DESIGN := designs/vmap_slice.json
SLICE_RTL ?= $(call design_files,$(SLICE_DESIGN),files)
SLICE_SDC := constraints/vmap_slice/vmap_slice.sdc
SLICE_SYNTH_LIBS := $(call kit_libs,RVT SLVT,SS) $(LIB_DIR)/fakeram_256x128.lib
SLICE_NETLIST := $(SLICE)/synth/vmap_slice.v
SLICE_CONFIG := $(PROJECT)/flow/slice/config.mk
SLICE_WORK := $(PROJECT)/$(SLICE)/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/vmap_slice/base
SLICE_ORFS_REPORTS := $(SLICE_WORK)/reports/asap7/vmap_slice/base
SLICE_ORFS = $(call orfs,$(SLICE_CONFIG),$(SLICE_WORK)) \
	PROJECT_ROOT=$(PROJECT) SYNTH_NETLIST_FILES=$(PROJECT)/$(SLICE_NETLIST) \
	DONT_USE_CELLS='$(DONT_USE)' SCAN_REPORT=$(PROJECT)/$(SLICE)/scan_chains.rpt
SLICE_LEFS := $(KIT_LEFS) $(LEF_DIR)/fakeram_256x128.lef
SLICE_BANKS := $(shell sed -n 's/.*localparam int BANKS = \([0-9]*\);.*/\1/p' rtl/common/vmap_pkg.sv)

SLICE_SYNTH_KEY := $(call digest,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SLICE_RTL) $(SLICE_SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))
SLICE_FLOORPLAN_KEY := $(call digest,$(addprefix flow/slice/,config.mk macros.tcl pins.tcl pdn.tcl pdn_gaps.tcl pdn_check.tcl) \
	$(addprefix flow/scan/,scan_swap.tcl scan_procs.tcl) $(SLICE_SDC),$(SLICE_SYNTH_KEY) $(DONT_USE))
SLICE_PLACE_KEY := $(call digest,$(addprefix flow/scan/,scan_stitch.tcl scan_order.tcl scan_reorder.tcl) \
	flow/slice/place_scan.tcl,$(SLICE_FLOORPLAN_KEY) repair)
SLICE_CTS_KEY := $(call digest,$(addprefix flow/slice/,clock.mk cts_prepare.tcl cts.tcl) flow/scan/scan_reorder.tcl,$(SLICE_PLACE_KEY))
SLICE_GRT_KEY := $(call digest,flow/slice/route.mk flow/slice/global_route.tcl flow/slice/global_route_repair.tcl,$(SLICE_CTS_KEY))
SLICE_ROUTE_KEY := $(call digest,,$(SLICE_GRT_KEY))
SLICE_ECO_HOLD_MARGIN ?= 3
SLICE_ECO_CLOCK_SLEW ?= 55
SLICE_ECO_KEY := $(call digest,flow/slice/eco.tcl scripts/extract_spef.tcl,$(SLICE_ROUTE_KEY) $(SLICE_ECO_HOLD_MARGIN) $(SLICE_ECO_CLOCK_SLEW))
SLICE_FINAL_KEY := $(call digest,,$(SLICE_ECO_KEY))
$(call expire,$(SLICE)/synth.key,$(SLICE_SYNTH_KEY))
$(call expire,$(SLICE)/floorplan.key,$(SLICE_FLOORPLAN_KEY))
$(call expire,$(SLICE)/place.key,$(SLICE_PLACE_KEY))
$(call expire,$(SLICE)/cts.key,$(SLICE_CTS_KEY))
$(call expire,$(SLICE)/grt.key,$(SLICE_GRT_KEY))
$(call expire,$(SLICE)/route.key,$(SLICE_ROUTE_KEY))
$(call expire,$(SLICE)/eco.key,$(SLICE_ECO_KEY))
$(call expire,$(SLICE)/final.key,$(SLICE_FINAL_KEY))

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice eco-slice final-slice early-slice \
	check-floorplan-slice check-chains-slice bench-slice
synth-slice: $(SLICE)/synth.key
floorplan-slice: $(SLICE)/floorplan.key
place-slice: $(SLICE)/place.key
cts-slice: $(SLICE)/cts.key
grt-slice: $(SLICE)/grt.key
route-slice: $(SLICE)/route.key
eco-slice: $(SLICE)/eco.key
final-slice: $(SLICE)/final.key

$(SLICE)/synth.key:
	@test -n "$(SLICE_RTL)" || { echo "no RTL files in $(SLICE_DESIGN)"; exit 1; }
	mkdir -p $(SLICE)/synth
	$(call synthesize,vmap_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_SYNTH_LIBS),,$(SLICE_NETLIST),$(SLICE)/synth,rst_n) \
		> $(SLICE)/synth/synth.log 2>&1 || { tail -30 $(SLICE)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SLICE)/synth/synth.log || true
	echo $(SLICE_SYNTH_KEY) > $@

# the stock flow takes the netlist as it stands and runs the floorplan with our hooks
$(SLICE)/floorplan.key: | $(SLICE)/synth.key
	rm -rf $(SLICE_WORK)
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(MAKE) --no-print-directory slice-save STAGE=2_floorplan CONSTRAINTS=2_floorplan NAME=floorplan
	echo $(SLICE_FLOORPLAN_KEY) > $@

# placement ends with a setup repair on the placed netlist, since the plan judges timing here
$(SLICE)/place.key: | $(SLICE)/floorplan.key
	$(SLICE_ORFS) do-place do-3_6_place_repair_timing
	$(MAKE) --no-print-directory slice-save STAGE=3_6_place_repair_timing CONSTRAINTS=3_place NAME=place
	$(MAKE) --no-print-directory slice-report NAME=place
	echo $(SLICE_PLACE_KEY) > $@

# the stock flow starts its tree from the placement before repair, so it is handed the repaired one
$(SLICE)/cts.key: | $(SLICE)/place.key
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) do-cts
	$(MAKE) --no-print-directory slice-save STAGE=4_cts CONSTRAINTS=4_cts NAME=cts
	$(MAKE) --no-print-directory slice-report NAME=cts TREE=1
	echo $(SLICE_CTS_KEY) > $@

# Detailed routing starts only when the repaired setup slack at global route is within SLICE_GRT_WNS_MIN of
# the clock, since extracted wires after it read some tens of ps better than the global route's estimate,
# and at most SLICE_GRT_OVERFLOW_MAX tracks of overflow are left. What is left lies in the gcells beside the
# M2-to-M5 supply via stacks north of the key macros, whose room the global router counts coarsely, and the
# detailed router has cleared 45 of them without a violation.
SLICE_GRT_WNS_MIN ?= -25
SLICE_GRT_OVERFLOW_MAX ?= 50
$(SLICE)/grt.key: | $(SLICE)/cts.key
	$(SLICE_ORFS) do-5_1_grt
	$(MAKE) --no-print-directory slice-save STAGE=5_1_grt CONSTRAINTS=5_1_grt NAME=grt
	$(MAKE) --no-print-directory slice-report NAME=grt TREE=1 GLOBAL=1
	overflow=$$(grep -o 'congestion:[0-9]*' $(SLICE_ORFS_REPORTS)/congestion_post_slice_repair.rpt | cut -d: -f2 | paste -sd+ | bc); \
		echo "overflow $${overflow:-0} after repair" | tee -a $(SLICE)/reports/grt.log; \
		test "$${overflow:-0}" -le $(SLICE_GRT_OVERFLOW_MAX) || { echo "global route overflow left, see $(SLICE_ORFS_REPORTS)"; exit 1; }
	awk '/^wns/ { found = 1; if ($$2 < $(SLICE_GRT_WNS_MIN)) { print "setup at global route " $$2 " ps, under $(SLICE_GRT_WNS_MIN)"; exit 1 } } \
		END { if (!found) { print "no setup slack in $(SLICE)/reports/grt.log"; exit 1 } }' $(SLICE)/reports/grt.log
	echo $(SLICE_GRT_KEY) > $@

# every stage that routes must end without a router violation
router_violations = violations=$$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' $(1) | tail -1); \
	echo "router violations $${violations:-unknown}" | tee -a $(SLICE)/reports/$(2).log; \
	test "$${violations:-1}" -eq 0

$(SLICE)/route.key: | $(SLICE)/grt.key
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory slice-save STAGE=5_route CONSTRAINTS=5_route NAME=route
	$(MAKE) --no-print-directory slice-report NAME=route TREE=1 ROUTED=1
	$(call router_violations,$(SLICE_WORK)/logs/asap7/vmap_slice/base/5_2_route.log,route)
	echo $(SLICE_ROUTE_KEY) > $@

# The last hold misses are repaired on the routed slice with extracted parasitics, to SLICE_ECO_HOLD_MARGIN
# in ps, after the clock buffers that drive more than SLICE_ECO_CLOCK_SLEW in ps are made larger, and only
# the nets that the repair touched are routed again. Clock slew is read on OpenROAD's extraction of the routed
# DEF (scripts/extract_spef.tcl), as the tile's sign-off reads it. The stock final stage then starts from
# the result.
$(SLICE)/eco.key: | $(SLICE)/route.key
	mkdir -p $(SLICE)/reports
	LEFS='$(SLICE_LEFS)' DEF=$(SLICE)/route.def RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(SLICE)/route.spef \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/extract_spef.tcl > $(SLICE)/route.spef.log 2>&1 \
		|| { tail -20 $(SLICE)/route.spef.log; exit 1; }
	DB=$(SLICE)/route.odb CLOCK_SPEF=$(SLICE)/route.spef OUT=$(SLICE_RESULTS)/5_route.odb SDC=$(PROJECT)/$(SLICE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		SLOW_LIBS='$(call kit_libs,RVT SLVT,SS) $(LIB_DIR)/fakeram_256x128.lib' \
		FAST_LIBS='$(call kit_libs,RVT SLVT,FF) $(LIB_DIR)/fakeram_256x128.lib' \
		DONT_USE_CELLS='$(DONT_USE)' FILL_CELLS='$(call slice_setting,FILL_CELLS)' \
		ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(SLICE_ECO_CLOCK_SLEW) REPORTS=$(SLICE)/reports \
		$(PNR_RUN) flow/slice/eco.tcl > $(SLICE)/reports/eco_repair.log 2>&1 || { tail -20 $(SLICE)/reports/eco_repair.log; exit 1; }
	grep -E "^eco.tcl|Number of violations" $(SLICE)/reports/eco_repair.log | tail -4
	$(MAKE) --no-print-directory slice-save STAGE=5_route CONSTRAINTS=5_route NAME=eco
	$(MAKE) --no-print-directory slice-report NAME=eco TREE=1 ROUTED=1
	$(call router_violations,$(SLICE)/reports/eco_repair.log,eco)
	echo $(SLICE_ECO_KEY) > $@

# final database, netlist and GDS, the macros left empty in the GDS
$(SLICE)/final.key: | $(SLICE)/eco.key
	$(SLICE_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory slice-save STAGE=6_final CONSTRAINTS=6_final NAME=final
	cp $(SLICE_RESULTS)/6_final.v $(SLICE)/final.v
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE)/final.gds
	$(MAKE) --no-print-directory slice-report NAME=final TREE=1 ROUTED=1
	echo $(SLICE_FINAL_KEY) > $@

# database and DEF of a stage, and a picture of it
.PHONY: slice-save slice-report
slice-save:
	cp $(SLICE_RESULTS)/$(STAGE).odb $(SLICE)/$(NAME).odb
	cp $(SLICE_RESULTS)/$(CONSTRAINTS).sdc $(SLICE)/$(NAME).sdc
	DB=$(SLICE)/$(NAME).odb DEF=$(SLICE)/$(NAME).def $(PNR_RUN) flow/slice/write_def.tcl > $(SLICE)/$(NAME).def.log 2>&1
	LEFS='$(SLICE_LEFS)' DEF=$(SLICE)/$(NAME).def IMAGE=$(SLICE)/$(NAME).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/slice/picture.tcl > $(SLICE)/$(NAME).png.log 2>&1 \
		|| echo "no picture of $(NAME), see $(SLICE)/$(NAME).png.log"

slice-report:
	mkdir -p $(SLICE)/reports
	DB=$(SLICE)/$(NAME).odb SDC=$(PROJECT)/$(SLICE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TREE=$(TREE) ROUTED=$(ROUTED) \
		SLOW_LIBS='$(call kit_libs,RVT SLVT,SS) $(LIB_DIR)/fakeram_256x128.lib' \
		FAST_LIBS='$(call kit_libs,RVT SLVT,FF) $(LIB_DIR)/fakeram_256x128.lib' \
		REPORTS=$(SLICE)/reports/$(NAME) \
		$(PNR_RUN) flow/slice/report.tcl > $(SLICE)/reports/$(NAME).log 2>&1
	grep -E "^(wns|tns|hold|cells|area|utilization|clock at|Total )" $(SLICE)/reports/$(NAME).log

# views for the top: an abstract, a GDS and one timing model a corner, each corner in a session of its own,
# since with several corners loaded the fast model takes the slow clock-to-output. The constraints lose
# their set_driving_cell line, which would add the input driver's delay to every arc. They come from the
# final database, or from another saved stage named by SLICE_VIEWS_FROM.
SLICE_VIEWS_FROM ?= final
SLICE_VIEWS_ROUTED := $(if $(filter route final,$(SLICE_VIEWS_FROM)),1,)
SLICE_VIEW_LIBS = $(call kit_libs,RVT SLVT,$(1)) $(LIB_DIR)/fakeram_256x128.lib
SLICE_VIEWS_KEY := $(call digest,flow/slice/views.tcl $(SLICE_SDC),$(SLICE_VIEWS_FROM) $(SLICE_$(shell echo $(SLICE_VIEWS_FROM) | tr a-z A-Z)_KEY))
$(call expire,$(SLICE)/views.key,$(SLICE_VIEWS_KEY))
slice_view = $(3) DB=$(SLICE)/$(SLICE_VIEWS_FROM).odb SDC=$(SLICE)/views/vmap_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTED=$(SLICE_VIEWS_ROUTED) CORNER=$(1) LIBS='$(call SLICE_VIEW_LIBS,$(2))' LIB=$(SLICE)/vmap_slice_$(1).lib \
	$(PNR_RUN) flow/slice/views.tcl > $(SLICE)/views/$(1).log 2>&1 || { tail -20 $(SLICE)/views/$(1).log; exit 1; }

.PHONY: views-slice
views-slice: $(SLICE)/views.key

$(SLICE)/views.key: | $(SLICE)/$(SLICE_VIEWS_FROM).key
	mkdir -p $(SLICE)/views
	sed '/set_driving_cell/d' $(SLICE_SDC) > $(SLICE)/views/vmap_slice.sdc
	$(call slice_view,slow,SS,LEF=$(SLICE)/vmap_slice.lef)
	$(call slice_view,fast,FF)
	$(call slice_view,typical,TT)
	if [ -f $(SLICE)/$(SLICE_VIEWS_FROM).gds ]; then cp $(SLICE)/$(SLICE_VIEWS_FROM).gds $(SLICE)/vmap_slice.gds; fi
	echo $(SLICE_VIEWS_KEY) > $@

early-slice: $(SLICE)/place.key
	$(SIGNOFF) run signoff/vmap_slice.toml --early $(SLICE)/place.def --out $(CI)/early-slice -j $(THREADS)

# the placed slice against the floorplan targets, with the flow's own settings read back from its configuration
slice_setting = $(shell $(SLICE_ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
CHECK_DEF ?= $(SLICE)/place.def
check-floorplan-slice: $(SLICE)/place.key
	LEFS='$(SLICE_LEFS)' DEF=$(CHECK_DEF) UTILIZATION_MIN=55 UTILIZATION_MAX=64 MACRO_COUNT=$$(( 6 * $(SLICE_BANKS) )) \
		MACRO_GAP_MIN=6.0 MACRO_GAP_MAX=8.0 PIN_EDGE=north CLOCK_PORT=clk SUPPLY_PIN_LAYER=M6 TOP_LAYER=M6 \
		HALO_X=$(call slice_setting,MACRO_ROWS_HALO_X) HALO_Y=$(call slice_setting,MACRO_ROWS_HALO_Y) \
		MAX_ROUTING_LAYER=$(call slice_setting,MAX_ROUTING_LAYER) \
		$(PNR_RUN) scripts/check_floorplan.tcl

# scan chains traced from the placed DEF, and from the final one once it exists, against the chain rules, and
# the chain report that the top reads
SLICE_CHAIN_LEFS := $(addprefix --lef ,$(SLICE_LEFS))
CHAINS_DEF ?= $(SLICE)/place.def $(wildcard $(SLICE)/final.def)
check-chains-slice: $(SLICE)/place.key
	for def in $(CHAINS_DEF); do \
		python3 scripts/check_chains.py --def $$def $(SLICE_CHAIN_LEFS) --chains 4 --partition || exit 1; \
	done
	python3 scripts/check_chains.py --report $(SLICE)/scan_chains.rpt --chains 4 --partition

# the chain check on its own cases: two faulty inputs must fail and a clean one pass
CHAIN_CASES := tests/cases/scan
CHAIN_CASE_LEFS := --lef $(LEF_DIR)/asap7_tech_1x_201209.lef --lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
.PHONY: check-chains-cases
check-chains-cases:
	python3 scripts/check_chains.py --def $(CHAIN_CASES)/good_chains.def $(CHAIN_CASE_LEFS) --chains 2 --partition
	! python3 scripts/check_chains.py --def $(CHAIN_CASES)/bad_chains.def $(CHAIN_CASE_LEFS) --chains 5 --partition
	! python3 scripts/check_chains.py --report $(CHAIN_CASES)/bad_chains.rpt --chains 2 --partition

bench-slice:
	$(SIGNOFF) run signoff/vmap_slice.toml --only lock,design,bench --out $(CI)/bench-slice -j $(THREADS)

