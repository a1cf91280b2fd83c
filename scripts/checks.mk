CHECKS := $(BUILD)/checks

# final layouts of both levels and the sign-off reports
CHECKS_DB_slice ?= $(SLICE)/final.odb
CHECKS_DB_top ?= $(TOP)/final.odb
CHECKS_DEF_slice ?= $(SLICE)/final.def
CHECKS_DEF_top ?= $(TOP)/final.def
CHECKS_CHAIN_REPORT ?= $(SLICE)/scan_chains.rpt
CHECKS_SIGNOFF ?= $(BUILD)/signoff

# the specification's limits
SLVT_MAX_PCT := 35
HOLD_MAX_PCT := 7
UTILIZATION_PCT := 62
UTILIZATION_TOLERANCE := 2
CHANNEL_MAX_UM := 12
INSERTION_MAX_PS := 650
SLICE_SKEW_PS := 60
CROSS_SKEW_PS := 120
CHAIN_BALANCE_PCT := 2
CHAIN_HOP_UM := 40
MACRO_MW := fakeram_256x128 3.0 fakeram_256x64 3.0 fakeram7_64x256 3.0

# hold repair names its buffers hold<N>, and buffers placed by hand in an ECO are added here
HOLD_BUFFERS ?= hold*
SLVT_CELLS := *_ASAP7_75t_SL

.PHONY: own-checks-slice own-checks-top flat-timing check-scripts
own-checks-slice:
	mkdir -p $(CHECKS)/slice
	: > $(CHECKS)/slice/steps.txt
	MAKE="$(MAKE)" scripts/run_steps.sh $(CHECKS)/slice slice \
		own-vt-slice own-hold-slice own-utilization-slice own-chains-slice bist-power-slice

own-checks-top:
	mkdir -p $(CHECKS)/top
	: > $(CHECKS)/top/steps.txt
	MAKE="$(MAKE)" scripts/run_steps.sh $(CHECKS)/top top \
		own-vt-top own-hold-top own-channels-top own-chains-top bist-power-top own-ir-top own-exceptions-top

# cell mix and area, per level
.PHONY: own-vt-slice own-vt-top own-hold-slice own-hold-top own-utilization-slice own-channels-top \
	own-chains-slice own-chains-top
own-vt-slice own-vt-top: own-vt-%:
	DB=$(CHECKS_DB_$*) SLVT_CELLS='$(SLVT_CELLS)' SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		$(PNR_RUN) scripts/checks/vt_share.tcl

own-hold-slice own-hold-top: own-hold-%:
	DB=$(CHECKS_DB_$*) HOLD_BUFFERS='$(HOLD_BUFFERS)' HOLD_MAX_PCT=$(HOLD_MAX_PCT) \
		$(PNR_RUN) scripts/checks/hold_buffers.tcl

own-utilization-slice:
	DB=$(CHECKS_DB_slice) UTILIZATION_PCT=$(UTILIZATION_PCT) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
		$(PNR_RUN) scripts/checks/utilization.tcl

own-channels-top:
	DB=$(CHECKS_DB_top) PARTITION=vmap_slice CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
		$(PNR_RUN) scripts/checks/channels.tcl

# scan chains on the final DEFs
own-chains-slice:
	python3 scripts/check_chains.py --def $(CHECKS_DEF_slice) $(addprefix --lef ,$(SLICE_LEFS)) \
		--chains 4 --partition --balance $(CHAIN_BALANCE_PCT) --hop-limit $(CHAIN_HOP_UM)

own-chains-top:
	python3 scripts/check_chains.py --def $(CHECKS_DEF_top) $(addprefix --lef ,$(TOP_LEFS)) \
		--chains 16 --block 'u_slice*=$(CHECKS_CHAIN_REPORT)' --plain 'u_tap.*' --plain-clock tck \
		--balance $(CHAIN_BALANCE_PCT) --hop-limit $(CHAIN_HOP_UM)

# Parasitics and netlists are written in one session from each final database, so their names agree and
# the later sessions read a copy that the layout runs cannot change underneath them.
CHECKS_PARASITICS := $(CHECKS)/parasitics
PARASITICS_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# The parasitics come from OpenROAD's extraction of the final DEF, as the sign-off timing's do, and the
# netlist from the database (scripts/extract_spef.tcl says why).
extract = mkdir -p $(CHECKS_PARASITICS) && DB=$(1) NETLIST=$(2).v \
	$(PNR_RUN) scripts/checks/extract.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; } ; \
	LEFS='$(3)' DEF=$(4) RULES=$(PARASITICS_RULES) SPEF=$(2).spef \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/extract_spef.tcl >> $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }

$(CHECKS_PARASITICS)/vmap_slice.spef: $(CHECKS_DB_slice) $(CHECKS_DEF_slice) scripts/checks/extract.tcl scripts/extract_spef.tcl
	$(call extract,$(CHECKS_DB_slice),$(CHECKS_PARASITICS)/vmap_slice,$(SLICE_LEFS),$(CHECKS_DEF_slice))

$(CHECKS_PARASITICS)/vmap_top.spef: $(CHECKS_DB_top) $(CHECKS_DEF_top) scripts/checks/extract.tcl scripts/extract_spef.tcl
	$(call extract,$(CHECKS_DB_top),$(CHECKS_PARASITICS)/vmap_top,$(TOP_LEFS),$(CHECKS_DEF_top))

$(CHECKS_PARASITICS)/vmap_%.v: $(CHECKS_PARASITICS)/vmap_%.spef ;

CHECKS_NETLISTS := $(CHECKS_PARASITICS)/vmap_slice.v $(CHECKS_PARASITICS)/vmap_top.v
CHECKS_SPEFS := $(CHECKS_PARASITICS)/vmap_slice.spef $(CHECKS_PARASITICS)/vmap_top.spef
CHECKS_SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(TOP_SRAM_LIBS)

# flat timing of the top with its four slice copies, one session for each mode and corner
FLAT := $(CHECKS)/flat
FLAT_MODE_SDCS := $(shell python3 scripts/checks/modes.py signoff/vmap_top.toml)
FLAT_MODES := $(foreach entry,$(FLAT_MODE_SDCS),$(firstword $(subst =, ,$(entry))))
FLAT_CORNERS := slow fast
flat_libs = $(call kit_libs,RVT SLVT,$(if $(filter slow,$(1)),SS,FF)) $(CHECKS_SRAM_LIBS)

flat-timing: $(CHECKS_NETLISTS) $(CHECKS_SPEFS)
	@test -n '$(FLAT_MODES)' || { echo "no modes read from signoff/vmap_top.toml"; exit 1; }
	rm -rf $(FLAT)
	mkdir -p $(FLAT)
	for entry in $(FLAT_MODE_SDCS); do \
		mode=$${entry%%=*}; \
		sdcs=$${entry#*=}; \
		for corner in $(FLAT_CORNERS); do \
			case $$corner in \
				slow) libs='$(call flat_libs,slow)' ;; \
				fast) libs='$(call flat_libs,fast)' ;; \
			esac; \
			MODE=$$mode CORNER=$$corner OUT=$(FLAT) CLOCK=clk TOP=vmap_top PARTITION=vmap_slice LIBS="$$libs" \
			NETLISTS='$(CHECKS_NETLISTS)' SPEF=$(CHECKS_PARASITICS)/vmap_top.spef \
			PARTITION_SPEF=$(CHECKS_PARASITICS)/vmap_slice.spef SDC="$${sdcs//,/ }" \
			$(PNR_RUN) scripts/checks/flat_timing.tcl > $(FLAT)/$${mode}_$${corner}.log 2>&1 \
			|| { echo "flat timing: $$mode at $$corner did not finish"; tail -5 $(FLAT)/$${mode}_$${corner}.log; }; \
		done; \
	done
	status=0; \
	python3 scripts/checks/flat_results.py slack $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		| tee $(FLAT)/slack.rpt || status=1; \
	python3 scripts/checks/flat_results.py clocks $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--insertion $(INSERTION_MAX_PS) --slice-skew $(SLICE_SKEW_PS) --cross-skew $(CROSS_SKEW_PS) \
		| tee $(FLAT)/clocks.rpt || status=1; \
	exit $$status

# The memory test window comes from an RTL run, its activity from the final netlists over that window, and its
# power from the corner of the sign-off power figure.
POWER := $(CHECKS)/power
POWER_MODELS := models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv models/ICGx1_ASAP7_75t_R.sv \
	models/ICGx2_ASAP7_75t_R.sv
POWER_LIBS := $(call kit_libs,RVT SLVT,TT) $(CHECKS_SRAM_LIBS)
POWER_MODE := func
comma := ,
POWER_SDC := $(subst $(comma), ,$(patsubst $(POWER_MODE)=%,%,$(filter $(POWER_MODE)=%,$(FLAT_MODE_SDCS))))
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

$(POWER)/window.txt: $(TOP_RTL) $(call bench_files,$(TOP_DESIGN)) scripts/checks/bist_window.sv
	mkdir -p $(POWER)
	@test -n '$(call simulate,f,t,p)' || { echo "tools/tools.mk defines no simulate"; exit 1; }
	printf '%s\n' $(TOP_RTL) $(POWER_MODELS) models/AO22x1_ASAP7_75t_R.sv $(call bench_files,$(TOP_DESIGN)) \
		scripts/checks/bist_window.sv > $(POWER)/rtl.f
	$(call simulate,$(POWER)/rtl.f,vmap_tb bist_window,+test=bist) > $(POWER)/rtl.log 2>&1 \
		|| { tail -20 $(POWER)/rtl.log; exit 1; }
	grep -E '^FIGURE bist_(from|to)_ns ' $(POWER)/rtl.log | awk '{ print $$2, $$3 }' > $@.new
	test $$(wc -l < $@.new) -eq 2 || { echo "the RTL run gave no memory test window"; exit 1; }
	mv $@.new $@

# cell models for the netlist run, from the kit's Liberty
$(POWER)/cells.v:
	mkdir -p $(POWER)
	TMPDIR=/tmp yosys -q -p "$(foreach library,$(call kit_libs,RVT SLVT,TT),read_liberty -ignore_miss_func -ignore_miss_dir $(library);) \
		write_verilog -noattr $@" > $(POWER)/cells.log 2>&1 || { tail -20 $(POWER)/cells.log; exit 1; }

$(POWER)/bist.saif: $(POWER)/window.txt $(POWER)/cells.v $(CHECKS_NETLISTS) scripts/checks/bist_stop.sv
	@test -n '$(call simulate_activity,f,t,p,s,c,0)' || { echo "tools/tools.mk defines no simulate_activity"; exit 1; }
	printf '%s\n' $(POWER)/cells.v tb/scan/physical_cells.sv $(POWER_MODELS) $(CHECKS_NETLISTS) \
		rtl/common/vmap_pkg.sv $(call bench_files,$(TOP_DESIGN)) scripts/checks/bist_stop.sv > $(POWER)/gate.f
	from_ps=$$(awk '$$1 == "bist_from_ns" { printf "%.0f", $$2 * 1000 }' $(POWER)/window.txt); \
	to_ns=$$(awk '$$1 == "bist_to_ns" { print $$2 }' $(POWER)/window.txt); \
	$(call simulate_activity,$(POWER)/gate.f,vmap_tb bist_stop,+test=bist +bist_to_ns=$$to_ns,$@,vmap_tb.dut,$$from_ps) \
		> $(POWER)/gate.log 2>&1 || { tail -20 $(POWER)/gate.log; rm -f $@; exit 1; }
	grep -q '^bist_stop: window ends' $(POWER)/gate.log || { echo "the netlist run did not reach the window's end"; rm -f $@; exit 1; }

$(POWER)/bist_power.txt: $(POWER)/bist.saif $(CHECKS_SPEFS) scripts/checks/bist_power.tcl
	@test -n '$(POWER_SDC)' || { echo "signoff/vmap_top.toml has no mode $(POWER_MODE)"; exit 1; }
	LIBS='$(POWER_LIBS)' NETLISTS='$(CHECKS_NETLISTS)' TOP=vmap_top PARTITION=vmap_slice \
		SPEF=$(CHECKS_PARASITICS)/vmap_top.spef PARTITION_SPEF=$(CHECKS_PARASITICS)/vmap_slice.spef \
		MODE=$(POWER_MODE) SDC='$(POWER_SDC)' SCOPE=vmap_tb/dut SAIF=$(POWER)/bist.saif MACRO_MW='$(MACRO_MW)' OUT=$@ \
		$(PNR_RUN) scripts/checks/bist_power.tcl > $(POWER)/power.log 2>&1 || { tail -20 $(POWER)/power.log; rm -f $@; exit 1; }

# Activity of other bench runs over a steady window, made and powered as the memory test's is: the workload's
# all-hit window, and two runs that keep fills going at full rate (slice 0 alone, and every slice at once).
TRAFFIC_RUNS := workload fills mixed
traffic_test_workload := workload
traffic_window_workload := +window=hits
traffic_test_fills := slice_fill_rate
traffic_window_fills := +window=fills +window_skip=1000 +window_cycles=4000
traffic_test_mixed := cold_miss_burst
traffic_window_mixed := +window=fills +window_skip=1000 +window_cycles=3000

$(POWER)/%/window.txt: $(TOP_RTL) $(call bench_files,$(TOP_DESIGN)) scripts/checks/traffic_window.sv
	@test -n '$(traffic_test_$*)' || { echo "no bench run for the traffic window $*"; exit 1; }
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(POWER_MODELS) models/AO22x1_ASAP7_75t_R.sv $(call bench_files,$(TOP_DESIGN)) \
		scripts/checks/traffic_window.sv > $(@D)/rtl.f
	$(call simulate,$(@D)/rtl.f,vmap_tb traffic_window,+test=$(traffic_test_$*) $(traffic_window_$*)) > $(@D)/rtl.log 2>&1 \
		|| { tail -20 $(@D)/rtl.log; exit 1; }
	grep -E '^FIGURE window_(from|to)_ns ' $(@D)/rtl.log | awk '{ print $$2, $$3 }' > $@.new
	test $$(wc -l < $@.new) -eq 2 || { echo "the RTL run of $(traffic_test_$*) gave no window"; exit 1; }
	mv $@.new $@

$(POWER)/%/activity.saif: $(POWER)/%/window.txt $(POWER)/cells.v $(CHECKS_NETLISTS) scripts/checks/bist_stop.sv
	printf '%s\n' $(POWER)/cells.v tb/scan/physical_cells.sv $(POWER_MODELS) $(CHECKS_NETLISTS) \
		rtl/common/vmap_pkg.sv $(call bench_files,$(TOP_DESIGN)) scripts/checks/bist_stop.sv > $(@D)/gate.f
	from_ps=$$(awk '$$1 == "window_from_ns" { printf "%.0f", $$2 * 1000 }' $(@D)/window.txt); \
	to_ns=$$(awk '$$1 == "window_to_ns" { print $$2 }' $(@D)/window.txt); \
	$(call simulate_activity,$(@D)/gate.f,vmap_tb bist_stop,+test=$(traffic_test_$*) +bist_to_ns=$$to_ns,$@,vmap_tb.dut,$$from_ps) \
		> $(@D)/gate.log 2>&1 || { tail -20 $(@D)/gate.log; rm -f $@; exit 1; }
	grep -q '^bist_stop: window ends' $(@D)/gate.log || { echo "the netlist run did not reach the window's end"; rm -f $@; exit 1; }

$(POWER)/%/power.txt: $(POWER)/%/activity.saif $(CHECKS_SPEFS) scripts/checks/bist_power.tcl
	LIBS='$(POWER_LIBS)' NETLISTS='$(CHECKS_NETLISTS)' TOP=vmap_top PARTITION=vmap_slice \
		SPEF=$(CHECKS_PARASITICS)/vmap_top.spef PARTITION_SPEF=$(CHECKS_PARASITICS)/vmap_slice.spef \
		MODE=$(POWER_MODE) SDC='$(POWER_SDC)' SCOPE=vmap_tb/dut SAIF=$< MACRO_MW='$(MACRO_MW)' OUT=$@ \
		$(PNR_RUN) scripts/checks/bist_power.tcl > $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; rm -f $@; exit 1; }

.PRECIOUS: $(POWER)/%/window.txt $(POWER)/%/activity.saif

# tile power and the hottest slice copy of each run, for the peak
.PHONY: peak-power
peak-power: $(POWER)/bist_power.txt $(foreach run,$(TRAFFIC_RUNS),$(POWER)/$(run)/power.txt)
	@for result in $^; do \
		awk -v run=$$(basename $$(dirname $$result)) -v file=$$(basename $$result) ' \
			$$1 == "power_mw" { tile = $$2 } \
			$$1 == "partition_mw" && $$3 > slice { slice = $$3 } \
			$$1 == "complete" { done = 1 } \
			END { if (!done) exit 1; printf "%-10s tile %8.1f mW  hottest slice %6.1f mW\n", \
				(file == "bist_power.txt" ? "bist" : run), tile, slice }' $$result \
		|| { echo "$$result: the power session did not finish"; exit 1; }; \
	done

.PHONY: bist-power-slice bist-power-top
bist-power-slice bist-power-top: bist-power-%: $(POWER)/bist_power.txt
	python3 scripts/checks/bist_power.py $(POWER)/bist_power.txt $(CHECKS_SIGNOFF)/vmap_$*/report.json --level $*

# Static drop of the top at the workload's power, with each slice's power spread over its M6 supply pins
# where the top's M7 vias land. The tile figure adds the slice's own drop, both at the margin over peak power.
IR := $(CHECKS)/ir
IR_DB ?= $(CHECKS_DB_top)
IR_LIBS := $(POWER_LIBS) $(TOP_SLICE_DIR)/vmap_slice_typical.lib
IR_SAIF := $(POWER)/workload/activity.saif
IR_PEAK_RUNS := $(POWER)/bist_power.txt $(POWER)/fills/power.txt $(POWER)/mixed/power.txt
IR_SUPPLY_V := 0.7
# a bump lands on the 1.6 um M9 strap under it
IR_BUMP_UM := 1.6
# M8 and M9 from the extraction rules, in kilohms per um at minimum width as the platform gives M1 to M7
IR_LAYER_RESISTANCE := M8 8.44656E-03 M9 8.89465E-03
TILE_IR_MAX_PCT := 3
PEAK_MARGIN := 1.25

.PHONY: own-ir-top
own-ir-top: $(CHECKS_DB_top) $(CHECKS_PARASITICS)/vmap_top.spef $(IR_SAIF) $(IR_PEAK_RUNS) \
		scripts/checks/ir_drop.tcl scripts/checks/ir_drop.py
	rm -rf $(IR)
	python3 scripts/checks/ir_drop.py setup --toml signoff/vmap_top.toml --supply $(IR_SUPPLY_V) --bump $(IR_BUMP_UM) \
		--slice-report $(CHECKS_SIGNOFF)/vmap_slice/report.json \
		--out $(IR)
	milliwatts=$$(awk '$$1 == "partition_mw" { print $$2 }' $(IR)/slice.txt); \
	LIBS='$(IR_LIBS)' DB=$(IR_DB) OUT=$(IR) MODE=$(POWER_MODE) SDC='$(POWER_SDC)' \
		SPEF=$(CHECKS_PARASITICS)/vmap_top.spef SAIF=$(IR_SAIF) SCOPE=vmap_tb/dut ACTIVITY= \
		LAYER_RESISTANCE='$(IR_LAYER_RESISTANCE)' MACRO_MW='$(MACRO_MW)' PARTITION=vmap_slice PARTITION_MW=$$milliwatts \
		$(PNR_RUN) scripts/checks/ir_drop.tcl > $(IR)/ir_drop.log 2>&1 || { tail -20 $(IR)/ir_drop.log; exit 1; }
	python3 scripts/checks/ir_drop.py judge $(IR) --limits signoff/vmap_top.limits.toml --tile-limit $(TILE_IR_MAX_PCT) \
		--margin $(PEAK_MARGIN) --peak $(IR_PEAK_RUNS) --pin-share

# The offset registers of the top's configuration are exactly those that the clock script moved behind the late
# buffers, and the waived crossing from the slices' node address names exactly the bits that the slice ties.
.PHONY: own-exceptions-top
own-exceptions-top:
	python3 scripts/checks/exceptions.py offset --netlist $(TOP)/final.v --toml signoff/vmap_top.toml
	python3 scripts/checks/exceptions.py constant --netlist $(SLICE)/final.v --toml signoff/vmap_top.toml \
		--instance 'u_slice*' --port nf_addr

# The top's grid with one M8 strap in five must fail the drop check. The cut grid keeps every cell and net, so
# the parasitics and the activity of the real layout still apply.
IR_THIN_DB := $(CHECKS)/cases/thin_m8.odb
.PHONY: own-ir-top-bad
own-ir-top-bad: $(CHECKS_DB_top) tests/cases/checks/thin_m8.tcl
	mkdir -p $(CHECKS)/cases
	DB=$(CHECKS_DB_top) OUT=$(IR_THIN_DB) $(PNR_RUN) tests/cases/checks/thin_m8.tcl > $(CHECKS)/cases/thin_m8.log 2>&1 \
		|| { tail -20 $(CHECKS)/cases/thin_m8.log; exit 1; }
	$(call expect_fail,is over 1.8% for the top) $(MAKE) --no-print-directory own-ir-top IR_DB=$(IR_THIN_DB) IR=$(CHECKS)/cases/ir_thin

# Every check must fail on its bad input in tests/cases/checks, and for the reason given.
CASES := tests/cases/checks
CASE_LEFS := $(KIT_LEFS)
expect_fail = scripts/checks/expect_fail.sh '$(1)'

check-scripts:
	mkdir -p $(CHECKS)/cases
	$(call expect_fail,SLVT share 40.00%) env LEFS='$(CASE_LEFS)' DEF=$(CASES)/bad_cells.def SLVT_CELLS='$(SLVT_CELLS)' \
		SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(PNR_RUN) scripts/checks/vt_share.tcl
	$(call expect_fail,hold buffers take 47.62%) env LEFS='$(CASE_LEFS)' DEF=$(CASES)/bad_cells.def \
		HOLD_BUFFERS='$(HOLD_BUFFERS)' HOLD_MAX_PCT=$(HOLD_MAX_PCT) $(PNR_RUN) scripts/checks/hold_buffers.tcl
	$(call expect_fail,hold7 matches the hold buffer names) env LEFS='$(CASE_LEFS)' DEF=$(CASES)/bad_hold_name.def \
		HOLD_BUFFERS='$(HOLD_BUFFERS)' HOLD_MAX_PCT=$(HOLD_MAX_PCT) $(PNR_RUN) scripts/checks/hold_buffers.tcl
	$(call expect_fail,utilization 5.25%) env LEFS='$(CASE_LEFS)' DEF=$(CASES)/bad_cells.def \
		UTILIZATION_PCT=$(UTILIZATION_PCT) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(PNR_RUN) scripts/checks/utilization.tcl
	$(call expect_fail,u_slice1 north channel 14.190 um) env LEFS='$(CASE_LEFS) $(CASES)/slice_outline.lef' \
		DEF=$(CASES)/bad_channels.def PARTITION=vmap_slice CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) $(PNR_RUN) scripts/checks/channels.tcl
	$(call expect_fail,no layout file) env DB=$(CHECKS)/cases/missing.odb PARTITION=vmap_slice CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
		$(PNR_RUN) scripts/checks/channels.tcl
	$(call expect_fail,hop of 60.0 um) python3 scripts/check_chains.py --def $(CASES)/bad_chains.def \
		$(addprefix --lef ,$(KIT_LEFS)) --chains 2 --partition --balance $(CHAIN_BALANCE_PCT) --hop-limit $(CHAIN_HOP_UM)
	$(call expect_fail,setup WNS -12.5 ps) python3 scripts/checks/flat_results.py slack $(CASES)/flat_bad \
		--modes func --corners slow fast
	$(call expect_fail,timed without extracted parasitics) python3 scripts/checks/flat_results.py slack $(CASES)/flat_bad \
		--modes shift --corners slow
	$(call expect_fail,did not finish) python3 scripts/checks/flat_results.py slack $(CASES)/flat_bad \
		--modes capture --corners slow
	$(call expect_fail,12 loaded drivers without parasitics) python3 scripts/checks/flat_results.py slack \
		$(CASES)/flat_bad --modes bist --corners slow
	$(call expect_fail,insertion 702.0 ps) python3 scripts/checks/flat_results.py clocks $(CASES)/flat_bad \
		--modes func --corners slow fast --insertion $(INSERTION_MAX_PS) --slice-skew $(SLICE_SKEW_PS) --cross-skew $(CROSS_SKEW_PS)
	$(call expect_fail,skew within u_slice1 75.0 ps) python3 scripts/checks/flat_results.py clocks $(CASES)/flat_bad \
		--modes func --corners slow fast --insertion $(INSERTION_MAX_PS) --slice-skew $(SLICE_SKEW_PS) --cross-skew $(CROSS_SKEW_PS)
	$(call expect_fail,spine to slice port registers 180.0 ps) python3 scripts/checks/flat_results.py clocks $(CASES)/flat_bad \
		--modes func --corners slow fast --insertion $(INSERTION_MAX_PS) --slice-skew $(SLICE_SKEW_PS) --cross-skew $(CROSS_SKEW_PS)
	$(call expect_fail,slew 71.0 ps at u_slice0/clkbuf_1_0/Y) python3 scripts/checks/flat_results.py clocks $(CASES)/flat_bad \
		--modes func --corners slow fast --insertion $(INSERTION_MAX_PS) --slice-skew $(SLICE_SKEW_PS) --cross-skew $(CROSS_SKEW_PS)
	$(call expect_fail,tile memory test power 310.20 mW is over the signed-off 300.00 mW) python3 scripts/checks/bist_power.py $(CASES)/bad_bist_power.txt \
		$(CASES)/signoff_report.json --level top
	$(call expect_fail,u_slice2 memory test power 90.50 mW is over the signed-off 85.00 mW) python3 scripts/checks/bist_power.py \
		$(CASES)/bad_bist_power.txt $(CASES)/signoff_slice_report.json --level slice
	$(call expect_fail,has no figure power_mw) python3 scripts/checks/bist_power.py $(CASES)/bad_bist_power.txt \
		$(CASES)/signoff_partial_report.json --level top
	$(call expect_fail,VDD drop 2.40% is over 1.8% for the top) python3 scripts/checks/ir_drop.py judge $(CASES)/bad_ir_drop \
		--limits signoff/vmap_top.limits.toml --tile-limit $(TILE_IR_MAX_PCT) --margin $(PEAK_MARGIN)
	$(call expect_fail,VSS tile drop 3.08% at 1.25 times peak is over 3.0%) python3 scripts/checks/ir_drop.py judge \
		$(CASES)/bad_ir_drop --limits signoff/vmap_top.limits.toml --tile-limit $(TILE_IR_MAX_PCT) --margin $(PEAK_MARGIN) \
		--peak $(CASES)/peak_power.txt
	$(call expect_fail,no sign-off report of the slice) python3 scripts/checks/ir_drop.py setup --toml signoff/vmap_top.toml \
		--supply $(IR_SUPPLY_V) --bump $(IR_BUMP_UM) --slice-report $(CHECKS)/cases/missing_slice_report.json --out $(CHECKS)/cases/ir_setup
	$(call expect_fail,the drop session did not finish) python3 scripts/checks/ir_drop.py judge $(CASES)/cut_ir_drop \
		--limits signoff/vmap_top.limits.toml --tile-limit $(TILE_IR_MAX_PCT) --margin $(PEAK_MARGIN)
	$(call expect_fail,no layout file) env LIBS= DB=$(CHECKS)/cases/missing.odb OUT=$(CHECKS)/cases/ir \
		$(PNR_RUN) scripts/checks/ir_drop.tcl
	$(call expect_fail,wb_done is listed as an offset register but is clocked from its leaf) python3 \
		scripts/checks/exceptions.py offset --netlist $(CASES)/exceptions.v --toml $(CASES)/bad_exceptions.toml
	$(call expect_fail,crossing waives nf_addr[39]$(comma) which no tie cell drives) python3 scripts/checks/exceptions.py \
		constant --netlist $(CASES)/exceptions.v --toml $(CASES)/bad_exceptions.toml --instance 'u_slice*' --port nf_addr
	$(call expect_fail,waives every bit of nf_addr) python3 scripts/checks/exceptions.py constant \
		--netlist $(CASES)/exceptions.v --toml $(CASES)/wide_crossing.toml --instance 'u_slice*' --port nf_addr
	python3 scripts/checks/exceptions.py offset --netlist $(CASES)/exceptions.v --toml $(CASES)/wide_crossing.toml
	@echo "check-scripts: every check failed on its bad input"
