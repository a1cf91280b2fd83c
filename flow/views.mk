VIEWS := $(BUILD)/views
VIEWS_SLICE := $(VIEWS)/slice
VIEWS_TILE := $(VIEWS)/tile
VIEWS_CORNERS := slow fast typical
VIEWS_MODES := func shift capture bist
VIEWS_MODEL_MODE := func
VIEWS_SCRIPTS := flow/views.mk $(wildcard flow/views/*)
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# libraries of each level at a corner; the SRAMs have a typical view only
views_slice_libs = $(call kit_libs,RVT SLVT,$(call kit_corner,$(1))) $(LIB_DIR)/fakeram_256x128.lib
views_tile_libs = $(call kit_libs,RVT SLVT,$(call kit_corner,$(1))) $(TOP_SRAM_LIBS) $(VIEWS_SLICE)/vmap_slice_$(1).lib

# The views are keyed on the final files themselves rather than on the stage keys, so that they follow the
# layout that is there without calling the layout stages. Reading those files takes a moment, so the keys
# are only worked out when a views target is asked for.
VIEWS_GOALS := views views-slice-files views-tile-files views-check views-ports views-signoff views-cases
ifneq ($(filter $(VIEWS_GOALS),$(MAKECMDGOALS)),)
VIEWS_SLICE_KEY := $(call digest,$(addprefix $(SLICE)/final.,odb gds v) $(SLICE_SDC) $(VIEWS_SCRIPTS),\
	$(foreach corner,$(VIEWS_CORNERS),$(call views_slice_libs,$(corner))))
VIEWS_TILE_KEY := $(call digest,$(addprefix $(TOP)/final.,odb gds v) $(TOP_SDC) $(VIEWS_SCRIPTS),\
	$(VIEWS_SLICE_KEY) $(foreach corner,$(VIEWS_CORNERS),$(call views_tile_libs,$(corner))))
$(call expire,$(VIEWS_SLICE)/views.key,$(VIEWS_SLICE_KEY))
$(call expire,$(VIEWS_TILE)/views.key,$(VIEWS_TILE_KEY))
endif

# timing_view DIR,CELL,DB,CORNER,LIBS: a Liberty model and the SPEF of one corner, in a session of its own
timing_view = LIBS='$(5)' DB=$(3) MODE=$(VIEWS_MODEL_MODE) SDC=$(1)/model.sdc PLATFORM_DIR=$(PLATFORM_DIR) CELL=$(2) \
	CORNER=$(4) LIB=$(1)/$(2)_$(4).lib SPEF=$(1)/$(2)_$(4).spef ARRIVAL=$(1)/arrival_$(4).txt \
	$(PNR_RUN) flow/views/timing.tcl > $(1)/logs/timing_$(4).log 2>&1 || { tail -20 $(1)/logs/timing_$(4).log; exit 1; }

# mode_sdc DIR,CELL,DB,SDC,MODE,LIBS: the mode's constraints written out at SS with extracted wires, then read
# back in a fresh session, where they must give the same slack as the source
mode_sdc = LIBS='$(6)' DB=$(3) MODE=$(5) SDC=$(4) OUT=$(1)/$(2)_$(5).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_RUN) flow/views/sdc.tcl > $(1)/logs/sdc_$(5).log 2>&1 || { tail -20 $(1)/logs/sdc_$(5).log; exit 1; }; \
	LIBS='$(6)' DB=$(3) MODE=$(5) SDC=$(1)/$(2)_$(5).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_RUN) flow/views/sdc.tcl > $(1)/logs/sdc_$(5)_read.log 2>&1 || { tail -20 $(1)/logs/sdc_$(5)_read.log; exit 1; }; \
	from_source=$$(grep '^slack ' $(1)/logs/sdc_$(5).log); written=$$(grep '^slack ' $(1)/logs/sdc_$(5)_read.log); \
	echo "$(2) $(5) source:  $$from_source"; echo "$(2) $(5) written: $$written"; \
	test -n "$$from_source" && test "$$from_source" = "$$written" || { echo "$(2) $(5): the written constraints time differently"; exit 1; }

.PHONY: views views-slice-files views-tile-files
views: views-slice-files views-tile-files
	@echo "views of both levels in $(VIEWS)"

views-slice-files: $(VIEWS_SLICE)/views.key
views-tile-files: $(VIEWS_TILE)/views.key

$(VIEWS_SLICE)/views.key:
	rm -rf $(VIEWS_SLICE)
	mkdir -p $(VIEWS_SLICE)/logs
	cp $(SLICE)/final.gds $(VIEWS_SLICE)/vmap_slice.gds
	cp $(SLICE)/final.v $(VIEWS_SLICE)/vmap_slice.v
	DB=$(SLICE)/final.odb OBSTRUCT='M1 M2 M3 M4 M5 M6' LEF=$(VIEWS_SLICE)/vmap_slice.lef \
		$(PNR_RUN) flow/views/abstract.tcl > $(VIEWS_SLICE)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_SLICE)/logs/abstract.log; exit 1; }
	sed '/set_driving_cell/d' $(SLICE_SDC) > $(VIEWS_SLICE)/model.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call timing_view,$(VIEWS_SLICE),vmap_slice,$(SLICE)/final.odb,$(corner),$(call views_slice_libs,$(corner)))$(newline))
	$(foreach mode,$(VIEWS_MODES),$(call mode_sdc,$(VIEWS_SLICE),vmap_slice,$(SLICE)/final.odb,$(SLICE_SDC),$(mode),$(call views_slice_libs,slow))$(newline))
	echo $(VIEWS_SLICE_KEY) > $@

# The tile's supply pins are its M8 and M9 straps, which the chip's grid lands on. M7 and below are blocked.
$(VIEWS_TILE)/views.key: $(VIEWS_SLICE)/views.key
	rm -rf $(VIEWS_TILE)
	mkdir -p $(VIEWS_TILE)/logs
	cp $(TOP)/final.gds $(VIEWS_TILE)/vmap_top.gds
	cp $(TOP)/final.v $(VIEWS_TILE)/vmap_top.v
	DB=$(TOP)/final.odb SUPPLY_LAYERS='M8 M9' OBSTRUCT='M1 M2 M3 M4 M5 M6 M7' LEF=$(VIEWS_TILE)/vmap_top.lef \
		$(PNR_RUN) flow/views/abstract.tcl > $(VIEWS_TILE)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_TILE)/logs/abstract.log; exit 1; }
	grep '^supply' $(VIEWS_TILE)/logs/abstract.log
	sed '/set_driving_cell/d' $(TOP_SDC) > $(VIEWS_TILE)/model.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call timing_view,$(VIEWS_TILE),vmap_top,$(TOP)/final.odb,$(corner),$(call views_tile_libs,$(corner)))$(newline))
	$(foreach mode,$(VIEWS_MODES),$(call mode_sdc,$(VIEWS_TILE),vmap_top,$(TOP)/final.odb,$(TOP_SDC),$(mode),$(call views_tile_libs,slow))$(newline))
	echo $(VIEWS_TILE_KEY) > $@

define newline


endef
