VIEWS := $(BUILD)/views
VIEWS_SLICE := $(VIEWS)/slice
VIEWS_TILE := $(VIEWS)/tile
VIEWS_CORNERS := slow fast typical
VIEWS_MODES := func shift capture bist
VIEWS_MODEL_MODE := func
VIEWS_SCRIPTS := $(addprefix flow/views/,abstract.tcl timing.tcl sdc.tcl)
VIEWS_SLICE_OBSTRUCT := M1 M2 M3 M4 M5 M6
VIEWS_TILE_OBSTRUCT := M1 M2 M3 M4 M5 M6 M7
VIEWS_TILE_SUPPLY := M8 M9
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# libraries of each level at a corner; the SRAMs have a typical view only
views_slice_libs = $(call kit_libs,RVT SLVT,$(call kit_corner,$(1))) $(LIB_DIR)/fakeram_256x128.lib
views_tile_libs = $(call kit_libs,RVT SLVT,$(call kit_corner,$(1))) $(TOP_SRAM_LIBS) $(VIEWS_SLICE)/vmap_slice_$(1).lib

# The views are keyed on the final files themselves rather than on the stage keys, so that they follow the
# layout that is there without calling the layout stages. Reading those files takes a moment, so the keys
# are only worked out when a views target is asked for.
VIEWS_GOALS := views views-slice-files views-tile-files views-check views-ports views-ports-bad views-signoff
ifneq ($(filter $(VIEWS_GOALS),$(MAKECMDGOALS)),)
VIEWS_SETTINGS := $(VIEWS_CORNERS) $(VIEWS_MODES) $(VIEWS_MODEL_MODE)
VIEWS_SLICE_KEY := $(call digest,$(addprefix $(SLICE)/final.,odb gds v) $(SLICE_SDC) $(VIEWS_SCRIPTS),\
	$(VIEWS_SETTINGS) $(VIEWS_SLICE_OBSTRUCT) $(foreach corner,$(VIEWS_CORNERS),$(call views_slice_libs,$(corner))))
VIEWS_TILE_KEY := $(call digest,$(addprefix $(TOP)/final.,odb gds v) $(TOP_SDC) $(VIEWS_SCRIPTS),\
	$(VIEWS_SLICE_KEY) $(VIEWS_SETTINGS) $(VIEWS_TILE_OBSTRUCT) $(VIEWS_TILE_SUPPLY) \
	$(foreach corner,$(VIEWS_CORNERS),$(call views_tile_libs,$(corner))))
$(call expire,$(VIEWS_SLICE)/views.key,$(VIEWS_SLICE_KEY))
$(call expire,$(VIEWS_TILE)/views.key,$(VIEWS_TILE_KEY))
endif

# timing_view DIR,CELL,DB,CORNER,LIBS: a Liberty model and the SPEF of one corner, in a session of its own.
# The model's constraints (model.sdc) lose set_driving_cell, which would add the input driver's delay to every arc.
timing_view = LIBS='$(5)' DB=$(3) MODE=$(VIEWS_MODEL_MODE) SDC=$(1)/model.sdc PLATFORM_DIR=$(PLATFORM_DIR) CELL=$(2) \
	CORNER=$(4) LIB=$(1)/$(2)_$(4).lib SPEF=$(1)/$(2)_$(4).spef ARRIVAL=$(1)/arrival_$(4).txt \
	$(PNR_RUN) flow/views/timing.tcl > $(1)/logs/timing_$(4).log 2>&1 || { tail -20 $(1)/logs/timing_$(4).log; exit 1; }

# mode_sdc DIR,CELL,DB,SDC,MODE,LIBS: the mode's constraints written out at SS with the SS SPEF, then read
# back in a fresh session, where they must give the same slack as the source
mode_sdc = LIBS='$(6)' DB=$(3) MODE=$(5) SDC=$(4) OUT=$(1)/$(2)_$(5).sdc SPEF=$(1)/$(2)_slow.spef \
	$(PNR_RUN) flow/views/sdc.tcl > $(1)/logs/sdc_$(5).log 2>&1 || { tail -20 $(1)/logs/sdc_$(5).log; exit 1; }; \
	LIBS='$(6)' DB=$(3) MODE=$(5) SDC=$(1)/$(2)_$(5).sdc SPEF=$(1)/$(2)_slow.spef \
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
	DB=$(SLICE)/final.odb OBSTRUCT='$(VIEWS_SLICE_OBSTRUCT)' LEF=$(VIEWS_SLICE)/vmap_slice.lef \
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
	DB=$(TOP)/final.odb SUPPLY_LAYERS='$(VIEWS_TILE_SUPPLY)' OBSTRUCT='$(VIEWS_TILE_OBSTRUCT)' LEF=$(VIEWS_TILE)/vmap_top.lef \
		$(PNR_RUN) flow/views/abstract.tcl > $(VIEWS_TILE)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_TILE)/logs/abstract.log; exit 1; }
	grep '^supply' $(VIEWS_TILE)/logs/abstract.log
	sed '/set_driving_cell/d' $(TOP_SDC) > $(VIEWS_TILE)/model.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call timing_view,$(VIEWS_TILE),vmap_top,$(TOP)/final.odb,$(corner),$(call views_tile_libs,$(corner)))$(newline))
	$(foreach mode,$(VIEWS_MODES),$(call mode_sdc,$(VIEWS_TILE),vmap_top,$(TOP)/final.odb,$(TOP_SDC),$(mode),$(call views_tile_libs,slow))$(newline))
	echo $(VIEWS_TILE_KEY) > $@

define newline


endef

# The sign-off command judges a block's views where the level above reads them: its macros check compares the
# slice's abstract, Liberty and RTL pins with the layout the top was made with, and its corners check the
# corners that each Liberty claims. Nothing above the tile reads the tile's views.
.PHONY: views-signoff
views-signoff: $(VIEWS_TILE)/views.key
	$(SIGNOFF) run signoff/vmap_top.toml --only macros,corners -D slice=$(VIEWS_SLICE) --out $(VIEWS)/signoff-top \
		-j $(THREADS)

# The tile's models against the flat timer on its netlists and SPEF, for a sample of the timed ports along each
# edge, with the slew of the port driver and the load of the specification on both sides: setup at SS and hold
# at FF. The models are judged with the cell derates that the integration notes ask for, within 2% of the core
# period, the tolerance that sign-off gives a recorded slack. The gaps without those derates are listed beside.
VIEWS_PORTS := $(VIEWS)/ports
VIEWS_NETLISTS := $(VIEWS_SLICE)/vmap_slice.v $(VIEWS_TILE)/vmap_top.v
VIEWS_PORT_SLEW := 20
VIEWS_PORT_LOAD := 4.0
VIEWS_PORT_LIMIT := 14.3
VIEWS_SETUP_DERATE := 1.05
VIEWS_HOLD_DERATE := 0.95
views_flat_libs = $(call kit_libs,RVT SLVT,$(call kit_corner,$(1))) $(LIB_DIR)/fakeram_256x128.lib $(TOP_SRAM_LIBS)
VIEWS_FLAT_LIBS := $(call views_flat_libs,slow)

# port_check SIDE,LIBS,NETLISTS,TOP,DERATE,NAME,CORNER,DELAY
port_check = SIDE=$(1) LIBS='$(2)' NETLISTS='$(3)' TOP=$(4) DERATE=$(5) DELAY=$(8) SPEF=$(VIEWS_TILE)/vmap_top_$(7).spef \
	PARTITION=vmap_slice PARTITION_SPEF=$(VIEWS_SLICE)/vmap_slice_$(7).spef MODE=$(VIEWS_MODEL_MODE) \
	SDC=$(VIEWS_TILE)/model.sdc CLOCKS=$(VIEWS_PORTS)/clocks.tcl SLEW=$(VIEWS_PORT_SLEW) LOAD=$(VIEWS_PORT_LOAD) \
	SAMPLE=$(VIEWS_PORTS)/sample.txt OUT=$(VIEWS_PORTS)/$(6).txt \
	$(PNR_RUN) flow/views/port_check.tcl > $(VIEWS_PORTS)/$(6).log 2>&1 || { tail -20 $(VIEWS_PORTS)/$(6).log; exit 1; }

.PHONY: views-ports views-ports-bad views-check views-cases
views-ports: $(VIEWS_TILE)/views.key
	rm -rf $(VIEWS_PORTS)
	mkdir -p $(VIEWS_PORTS)
	python3 flow/views/ports.py sample --lef $(VIEWS_TILE)/vmap_top.lef --lib $(VIEWS_TILE)/vmap_top_slow.lib \
		> $(VIEWS_PORTS)/sample.txt
	python3 flow/views/ports.py pins --lef $(VIEWS_TILE)/vmap_top.lef > $(VIEWS_PORTS)/pins.txt
	python3 flow/views/ports.py wrapper $(VIEWS_TILE)/vmap_top.v --top vmap_top --name vmap_top_model > $(VIEWS_PORTS)/model.v
	$(call port_check,flat,$(VIEWS_FLAT_LIBS),$(VIEWS_NETLISTS),vmap_top,,flat,slow,max)
	$(call port_check,model,$(VIEWS_TILE)/vmap_top_slow.lib,$(VIEWS_PORTS)/model.v,vmap_top_model,,model_plain,slow,max)
	$(call port_check,model,$(VIEWS_TILE)/vmap_top_slow.lib,$(VIEWS_PORTS)/model.v,vmap_top_model,$(VIEWS_SETUP_DERATE),model,slow,max)
	$(call port_check,flat,$(call views_flat_libs,fast),$(VIEWS_NETLISTS),vmap_top,,flat_hold,fast,min)
	$(call port_check,model,$(VIEWS_TILE)/vmap_top_fast.lib,$(VIEWS_PORTS)/model.v,vmap_top_model,,model_hold_plain,fast,min)
	$(call port_check,model,$(VIEWS_TILE)/vmap_top_fast.lib,$(VIEWS_PORTS)/model.v,vmap_top_model,$(VIEWS_HOLD_DERATE),model_hold,fast,min)
	python3 flow/views/ports.py judge $(VIEWS_PORTS)/flat.txt $(VIEWS_PORTS)/model_plain.txt | tee $(VIEWS_PORTS)/ports_plain.rpt
	python3 flow/views/ports.py judge $(VIEWS_PORTS)/flat_hold.txt $(VIEWS_PORTS)/model_hold_plain.txt \
		| tee $(VIEWS_PORTS)/ports_hold_plain.rpt
	python3 flow/views/ports.py judge $(VIEWS_PORTS)/flat.txt $(VIEWS_PORTS)/model.txt --limit $(VIEWS_PORT_LIMIT) \
		| tee $(VIEWS_PORTS)/ports.rpt
	python3 flow/views/ports.py judge $(VIEWS_PORTS)/flat_hold.txt $(VIEWS_PORTS)/model_hold.txt --limit $(VIEWS_PORT_LIMIT) \
		| tee $(VIEWS_PORTS)/ports_hold.rpt

views-check: views-ports views-signoff

# the chain tables of the test note, from the chain reports and the final DEFs of both levels
CHAIN_TABLE_DOC := doc/test.rst
.PHONY: chain-table
chain-table:
	python3 tb/scan/chain_table.py --slice $(SLICE)/scan_chains.rpt $(SLICE)/final.def \
		--top $(TOP)/scan_chains.rpt $(TOP)/final.def --update $(CHAIN_TABLE_DOC)

# the judges of the port comparison and the chain tables on their bad inputs, each failing for its reason
VIEW_CASES := tests/cases/views
views-cases:
	$(call expect_fail,cpl_valid +30.5 ps) python3 flow/views/ports.py judge $(VIEW_CASES)/flat.txt \
		$(VIEW_CASES)/model_off.txt --limit $(VIEWS_PORT_LIMIT)
	$(call expect_fail,did not finish) python3 flow/views/ports.py judge $(VIEW_CASES)/flat.txt \
		$(VIEW_CASES)/model_unfinished.txt --limit $(VIEWS_PORT_LIMIT)
	$(call expect_fail,cpl_valid has no path) python3 flow/views/ports.py judge $(VIEW_CASES)/flat.txt \
		$(VIEW_CASES)/model_no_path.txt --limit $(VIEWS_PORT_LIMIT)
	$(call expect_fail,timed different ports: cpl_valid) python3 flow/views/ports.py judge $(VIEW_CASES)/flat.txt \
		$(VIEW_CASES)/model_missing.txt --limit $(VIEWS_PORT_LIMIT)
	$(call expect_fail,lockup latch scan_lockup_0_1 is not in the final DEF) python3 tb/scan/chain_table.py \
		--slice $(CHAIN_CASES)/bad_chains.rpt $(CHAIN_CASES)/good_chains.def
	$(call expect_fail,changes from clk to reg_clk at f11 without a lockup latch) python3 tb/scan/chain_table.py \
		--slice $(CHAIN_CASES)/bad_chains.rpt $(CHAIN_CASES)/chain_latches.def
	@echo "views-cases: every judge failed on its bad input"

# bad input of the flat run: slice copies whose SPEF holds one net must stop it
views-ports-bad: $(VIEWS_TILE)/views.key
	rm -rf $(VIEWS)/ports-bad
	mkdir -p $(VIEWS)/ports-bad
	python3 flow/views/ports.py sample --lef $(VIEWS_TILE)/vmap_top.lef --lib $(VIEWS_TILE)/vmap_top_slow.lib \
		> $(VIEWS)/ports-bad/sample.txt
	$(call expect_fail,loaded drivers have no parasitics) env SIDE=flat LIBS='$(VIEWS_FLAT_LIBS)' \
		NETLISTS='$(VIEWS_NETLISTS)' TOP=vmap_top DELAY=max SPEF=$(VIEWS_TILE)/vmap_top_slow.spef \
		PARTITION=vmap_slice PARTITION_SPEF=$(VIEW_CASES)/one_net_slice.spef MODE=$(VIEWS_MODEL_MODE) \
		SDC=$(VIEWS_TILE)/model.sdc CLOCKS=$(VIEWS)/ports-bad/clocks.tcl SLEW=$(VIEWS_PORT_SLEW) LOAD=$(VIEWS_PORT_LOAD) \
		SAMPLE=$(VIEWS)/ports-bad/sample.txt OUT=$(VIEWS)/ports-bad/flat.txt $(PNR_RUN) flow/views/port_check.tcl
