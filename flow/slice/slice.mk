SLICE := $(BUILD)/slice
SLICE_DESIGN := designs/vmap_slice.json
SLICE_RTL ?= $(call design_files,$(SLICE_DESIGN),files)
SLICE_SDC := constraints/vmap_slice/vmap_slice.sdc
SLICE_SYNTH_LIBS := $(call kit_libs,RVT SLVT,SS) $(LIB_DIR)/fakeram_256x128.lib
SLICE_NETLIST := $(SLICE)/synth/vmap_slice.v
SLICE_CONFIG := $(PROJECT)/flow/slice/config.mk
SLICE_WORK := $(PROJECT)/$(SLICE)/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/vmap_slice/base
SLICE_ORFS = $(call orfs,$(SLICE_CONFIG),$(SLICE_WORK)) \
	PROJECT_ROOT=$(PROJECT) SYNTH_NETLIST_FILES=$(PROJECT)/$(SLICE_NETLIST) \
	DONT_USE_CELLS='$(DONT_USE)'
SLICE_LEFS := $(KIT_LEFS) $(LEF_DIR)/fakeram_256x128.lef
SLICE_BANKS := $(shell sed -n 's/.*localparam int BANKS = \([0-9]*\);.*/\1/p' rtl/common/vmap_pkg.sv)

SLICE_SYNTH_KEY := $(call digest,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SLICE_RTL) $(SLICE_SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT))
SLICE_FLOORPLAN_KEY := $(call digest,$(addprefix flow/slice/,config.mk scan_swap.tcl macros.tcl pins.tcl pdn.tcl) $(SLICE_SDC),$(SLICE_SYNTH_KEY) $(DONT_USE))
SLICE_PLACE_KEY := $(call digest,flow/slice/config.mk,$(SLICE_FLOORPLAN_KEY) repair)
SLICE_CTS_KEY := $(call digest,flow/slice/cts.tcl,$(SLICE_PLACE_KEY))
SLICE_ROUTE_KEY := $(call digest,,$(SLICE_CTS_KEY))
$(call expire,$(SLICE)/synth.key,$(SLICE_SYNTH_KEY))
$(call expire,$(SLICE)/floorplan.key,$(SLICE_FLOORPLAN_KEY))
$(call expire,$(SLICE)/place.key,$(SLICE_PLACE_KEY))
$(call expire,$(SLICE)/cts.key,$(SLICE_CTS_KEY))
$(call expire,$(SLICE)/route.key,$(SLICE_ROUTE_KEY))

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice early-slice check-floorplan-slice bench-slice
synth-slice: $(SLICE)/synth.key
floorplan-slice: $(SLICE)/floorplan.key
place-slice: $(SLICE)/place.key
cts-slice: $(SLICE)/cts.key
route-slice: $(SLICE)/route.key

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

$(SLICE)/route.key: | $(SLICE)/cts.key
	$(SLICE_ORFS) do-route
	$(MAKE) --no-print-directory slice-save STAGE=5_route CONSTRAINTS=5_route NAME=route
	$(MAKE) --no-print-directory slice-report NAME=route TREE=1 ROUTED=1
	echo $(SLICE_ROUTE_KEY) > $@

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
		$(PNR_RUN) flow/slice/report_placed.tcl > $(SLICE)/reports/$(NAME).log 2>&1
	grep -E "^(wns|tns|hold|cells|area|utilization|Total )" $(SLICE)/reports/$(NAME).log

# views for the top: an abstract and one timing model a corner, each corner in a session of its own,
# since with several corners loaded the fast model takes the slow clock-to-output. The constraints lose
# their set_driving_cell line, which would add the input driver's delay to every arc.
SLICE_VIEW_LIBS = $(call kit_libs,RVT SLVT,$(1)) $(LIB_DIR)/fakeram_256x128.lib
SLICE_VIEWS_KEY := $(call digest,flow/slice/views.tcl $(SLICE_SDC),$(SLICE_PLACE_KEY))
$(call expire,$(SLICE)/views.key,$(SLICE_VIEWS_KEY))

.PHONY: views-slice
views-slice: $(SLICE)/views.key

$(SLICE)/views.key: | $(SLICE)/place.key
	mkdir -p $(SLICE)/views
	sed '/set_driving_cell/d' $(SLICE_SDC) > $(SLICE)/views/vmap_slice.sdc
	DB=$(SLICE)/place.odb SDC=$(SLICE)/views/vmap_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) CORNER=slow \
		LIBS='$(call SLICE_VIEW_LIBS,SS)' LIB=$(SLICE)/vmap_slice_slow.lib LEF=$(SLICE)/vmap_slice.lef \
		$(PNR_RUN) flow/slice/views.tcl > $(SLICE)/views/slow.log 2>&1 || { tail -20 $(SLICE)/views/slow.log; exit 1; }
	DB=$(SLICE)/place.odb SDC=$(SLICE)/views/vmap_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) CORNER=fast \
		LIBS='$(call SLICE_VIEW_LIBS,FF)' LIB=$(SLICE)/vmap_slice_fast.lib \
		$(PNR_RUN) flow/slice/views.tcl > $(SLICE)/views/fast.log 2>&1 || { tail -20 $(SLICE)/views/fast.log; exit 1; }
	DB=$(SLICE)/place.odb SDC=$(SLICE)/views/vmap_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) CORNER=typical \
		LIBS='$(call SLICE_VIEW_LIBS,TT)' LIB=$(SLICE)/vmap_slice_typical.lib \
		$(PNR_RUN) flow/slice/views.tcl > $(SLICE)/views/typical.log 2>&1 || { tail -20 $(SLICE)/views/typical.log; exit 1; }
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

bench-slice:
	$(SIGNOFF) run signoff/vmap_slice.toml --only lock,design,bench --out $(CI)/bench-slice -j $(THREADS)

