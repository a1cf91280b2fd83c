GATES := $(BUILD)/gates
GATES_REAL = $(shell mkdir -p $(GATES) && cd $(GATES) && pwd -P)

# netlists under test: the final netlist of a level once its flow writes one, else the latest current database
GATES_SLICE_DB ?= $(if $(wildcard $(SLICE)/route.key),$(SLICE)/route.odb,$(SLICE)/place.odb)
GATES_TOP_DB ?= $(if $(wildcard $(TOP)/route.key),$(TOP)/route.odb,$(TOP)/place.odb)
GATES_SLICE_NETLIST ?= $(if $(wildcard $(SLICE)/final.key),$(SLICE)/final.v,$(GATES)/slice/$(notdir $(basename $(GATES_SLICE_DB))).v)
GATES_TOP_NETLIST ?= $(if $(wildcard $(TOP)/final.key),$(TOP)/final.v,$(GATES)/top/$(notdir $(basename $(GATES_TOP_DB))).v)
GATES_SLICE_CHAINS ?= $(SLICE)/scan_chains.rpt
GATES_TOP_CHAINS ?= $(TOP)/scan_chains.rpt

# a database counts only while the key of its stage is current
$(GATES)/slice/%.v $(GATES)/top/%.v: THREADS = 1
$(GATES)/slice/%.v: $(SLICE)/%.odb
	test -f $(basename $<).key || { echo "$< is out of date"; exit 1; }
	mkdir -p $(@D)
	DB=$< OUT=$@ $(PNR_RUN) tb/gates/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(GATES)/top/%.v: $(TOP)/%.odb
	test -f $(basename $<).key || { echo "$< is out of date"; exit 1; }
	mkdir -p $(@D)
	DB=$< OUT=$@ $(PNR_RUN) tb/gates/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# equivalence against the RTL, in functional mode
GATES_SLICE_STAGES ?= $(SLICE)/synth/stages
GATES_TOP_STAGES ?= $(TOP)/synthesis/stages
# The slice reads nothing of test_mode, so its check holds for either value and holds none of it constant.
GATES_SLICE_MODE := scan_en=0
GATES_TOP_MODE := scan_en=0
GATES_TOP_CLOCKS := clk reg_clk tck

# Tap and other physical cells carry no function and no Liberty entry, so the copy under check leaves them out.
# The checker then stops at any other cell that it cannot read.
GATES_PHYSICAL := $(addprefix --drop ,'TAPCELL*' 'FILLER*' 'DECAP*')

.PHONY: equiv-synth-slice equiv-synth-top equiv-slice equiv-top equiv-bad
equiv-synth-slice:
	$(call equivalence,$(GATES_REAL)/eq/synth-slice,vmap_slice,$(SLICE_RTL),,$(SLICE_NETLIST),$(GATES_SLICE_STAGES),clk,$(GATES_SLICE_MODE),$(SLICE_SYNTH_LIBS),scan_out,)
	$(call equivalence_passed,$(GATES_REAL)/eq/synth-slice)

equiv-synth-top:
	$(call equivalence,$(GATES_REAL)/eq/synth-top,vmap_top,$(TOP_SYNTH_RTL),vmap_slice,$(TOP_NETLIST),$(GATES_TOP_STAGES),$(GATES_TOP_CLOCKS),$(GATES_TOP_MODE),$(TOP_SYNTH_LIBS),scan_out,)
	$(call equivalence_passed,$(GATES_REAL)/eq/synth-top)

equiv-slice: $(GATES_SLICE_NETLIST)
	$(call equivalence,$(GATES_REAL)/eq/slice,vmap_slice,$(SLICE_RTL),,$(GATES_SLICE_NETLIST),$(GATES_SLICE_STAGES),clk,$(GATES_SLICE_MODE),$(SLICE_SYNTH_LIBS),scan_out,$(GATES_PHYSICAL))
	$(call equivalence_passed,$(GATES_REAL)/eq/slice)

# The RTL ties the slices' scan inputs to zero and the layout stitches them into the top chains. The slice's
# own check shows that they are not read while scan_en is low, so the copy under check has them tied as well.
equiv-top: $(GATES_TOP_NETLIST)
	$(call equivalence,$(GATES_REAL)/eq/top,vmap_top,$(TOP_SYNTH_RTL),vmap_slice,$(GATES_TOP_NETLIST),$(GATES_TOP_STAGES),$(GATES_TOP_CLOCKS),$(GATES_TOP_MODE),$(TOP_SYNTH_LIBS),scan_out,$(GATES_PHYSICAL) --tie 'u_slice*' scan_in "4'b0")
	$(call equivalence_passed,$(GATES_REAL)/eq/top)

# Bad inputs: one gate changed in the small case, and the buffer before nf_valid made an inverter in the slice
# netlist, must each be found as a difference.
GATES_CASE_RTL := rtl/common/vmap_pkg.sv rtl/common/vmap_march.sv
GATES_CASE_LIBS := $(call kit_libs,RVT,SS)
.PHONY: equiv-bad-case equiv-bad-slice
equiv-bad: equiv-bad-case equiv-bad-slice
equiv-bad-case:
	$(call equivalence,$(GATES_REAL)/eq/case-good,vmap_march,$(GATES_CASE_RTL),,tests/cases/gates/vmap_march.v,,clk,,$(GATES_CASE_LIBS),,)
	$(call equivalence_passed,$(GATES_REAL)/eq/case-good)
	$(call equivalence,$(GATES_REAL)/eq/case-bad,vmap_march,$(GATES_CASE_RTL),,tests/cases/gates/vmap_march_bad.v,,clk,,$(GATES_CASE_LIBS),,)
	$(call equivalence_differs,$(GATES_REAL)/eq/case-bad)

equiv-bad-slice: $(GATES_SLICE_NETLIST)
	$(call equivalence,$(GATES_REAL)/eq/slice-bad,vmap_slice,$(SLICE_RTL),,$(GATES_SLICE_NETLIST),$(GATES_SLICE_STAGES),clk,$(GATES_SLICE_MODE),$(SLICE_SYNTH_LIBS),scan_out,$(GATES_PHYSICAL) --cell $$(tb/gates/cell_of.py $(GATES_SLICE_NETLIST) --cell 'HB*' --cell 'BUF*' --drives nf_valid) INVx1_ASAP7_75t_R)
	$(call equivalence_differs,$(GATES_REAL)/eq/slice-bad)

# the small case: the checker of one macro, synthesized, and a copy with one AND gate turned into an OR
.PHONY: gates-case
gates-case:
	mkdir -p $(GATES)/case
	$(call synthesize_small,vmap_march,$(GATES_CASE_RTL),$(GATES_CASE_LIBS),$(GATES)/case/vmap_march.v) \
		> $(GATES)/case/synth.log 2>&1 || { tail -20 $(GATES)/case/synth.log; exit 1; }
	sed '/^\/\* generated-by/d' $(GATES)/case/vmap_march.v > $(GATES)/case/plain.v
	python3 tb/gates/netlist_edit.py $(GATES)/case/plain.v tests/cases/gates/vmap_march.v --top vmap_march \
		--note "written by make gates-case from rtl/common/vmap_march.sv"
	python3 tb/gates/netlist_edit.py $(GATES)/case/plain.v tests/cases/gates/vmap_march_bad.v --top vmap_march \
		--note "written by make gates-case from rtl/common/vmap_march.sv, with one AND2 gate turned into an OR2" \
		--cell $$(tb/gates/cell_of.py $(GATES)/case/plain.v --cell AND2x2_ASAP7_75t_R) OR2x2_ASAP7_75t_R

# cell models: the functions of the kit's typical Liberty, with the clock gate and the physical cells from files
GATES_CELLS := $(GATES)/cells/cells.v
GATES_CELL_LIBS := $(call kit_libs,RVT SLVT,TT)
$(GATES_CELLS):
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(GATES_CELL_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib); ) \
		write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }
GATES_MODELS := $(GATES_CELLS) models/ICGx1_ASAP7_75t_R.sv models/ICGx2_ASAP7_75t_R.sv tb/scan/physical_cells.sv

# shift through every chain
.PHONY: flush-slice flush-top flush-bad
flush-slice: $(GATES_SLICE_NETLIST) $(GATES_CELLS)
	rm -rf $(GATES)/flush-slice
	mkdir -p $(GATES)/flush-slice
	printf '%s\n' $(GATES_MODELS) models/fakeram_256x128.sv tb/scan/scan_flush.sv tb/scan/scan_flush_slice.sv \
		$(GATES_SLICE_NETLIST) > $(GATES)/flush-slice/files.f
	$(call SIM_NETLIST,scan_flush_slice,$(GATES)/flush-slice/files.f,$$(python3 tb/gates/chain_lengths.py $(GATES_SLICE_CHAINS) --chains 4)) \
		> $(GATES)/flush-slice/sim.log 2>&1 || { tail -20 $(GATES)/flush-slice/sim.log; exit 1; }
	grep -E "^chain|PASS" $(GATES)/flush-slice/sim.log
	grep -q "scan flush PASS" $(GATES)/flush-slice/sim.log

flush-top: $(GATES_TOP_NETLIST) $(GATES_SLICE_NETLIST) $(GATES_CELLS)
	rm -rf $(GATES)/flush-top
	mkdir -p $(GATES)/flush-top
	printf '%s\n' $(GATES_MODELS) models/fakeram_256x128.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv \
		tb/scan/scan_flush.sv tb/scan/scan_flush_top.sv $(GATES_SLICE_NETLIST) $(GATES_TOP_NETLIST) > $(GATES)/flush-top/files.f
	$(call SIM_NETLIST,scan_flush_top,$(GATES)/flush-top/files.f,\
		$$(python3 tb/gates/chain_lengths.py $(GATES_TOP_CHAINS) --block $(GATES_SLICE_CHAINS) --chains 16)) \
		> $(GATES)/flush-top/sim.log 2>&1 || { tail -20 $(GATES)/flush-top/sim.log; exit 1; }
	grep -E "^chain|PASS" $(GATES)/flush-top/sim.log
	grep -q "scan flush PASS" $(GATES)/flush-top/sim.log

# bad input: one flop of slice chain 1 takes a constant at its scan input, which the flush must find
flush-bad: $(GATES_SLICE_NETLIST) $(GATES_CELLS)
	rm -rf $(GATES)/flush-bad
	mkdir -p $(GATES)/flush-bad
	python3 tb/gates/netlist_edit.py $(GATES_SLICE_NETLIST) $(GATES)/flush-bad/netlist.v --top vmap_slice \
		--tie "$$(python3 tb/gates/chain_flop.py $(GATES_SLICE_CHAINS) 1 100)" SI "1'b0"
	printf '%s\n' $(GATES_MODELS) models/fakeram_256x128.sv tb/scan/scan_flush.sv tb/scan/scan_flush_slice.sv \
		$(GATES)/flush-bad/netlist.v > $(GATES)/flush-bad/files.f
	! $(call SIM_NETLIST,scan_flush_slice,$(GATES)/flush-bad/files.f,$$(python3 tb/gates/chain_lengths.py $(GATES_SLICE_CHAINS) --chains 4)) \
		> $(GATES)/flush-bad/sim.log 2>&1
	grep -E "^chain" $(GATES)/flush-bad/sim.log
	grep -q "chain 1 does not shift" $(GATES)/flush-bad/sim.log
	! grep -q "scan flush PASS" $(GATES)/flush-bad/sim.log

# the routed top with its four slices: memory self-test through the TAP, and control outputs after reset
GATES_TOP_FILES = $(GATES_MODELS) models/fakeram_256x128.sv $(GATES_TABLE_RAM) models/fakeram7_64x256.sv \
	tb/vmap_tap_driver.sv tb/vmap_reg_driver.sv tb/gates/gates_top_bench.sv $(GATES_SLICE_NETLIST) $(GATES_TOP_NETLIST)
GATES_TABLE_RAM ?= models/fakeram_256x64.sv

.PHONY: bist-netlist reset-netlist bist-bad reset-bad
bist-netlist reset-netlist bist-bad reset-bad: $(GATES_TOP_NETLIST) $(GATES_SLICE_NETLIST) $(GATES_CELLS)
bist-bad: GATES_TABLE_RAM = tests/cases/gates/fakeram_256x64_stuck.sv

bist-netlist reset-netlist:
	rm -rf $(GATES)/$@
	mkdir -p $(GATES)/$@
	printf '%s\n' $(GATES_TOP_FILES) > $(GATES)/$@/files.f
	$(call SIM_NETLIST,gates_top_bench,$(GATES)/$@/files.f,+test=$(@:-netlist=)) > $(GATES)/$@/sim.log 2>&1 \
		|| { tail -20 $(GATES)/$@/sim.log; exit 1; }
	grep -E "PASS|FAIL|BIST register|unknown|reads|req_ready high" $(GATES)/$@/sim.log
	grep -q "netlist $(@:-netlist=) PASS" $(GATES)/$@/sim.log

# every run of the testbench on the routed top with the slices' RTL, the form of the sign-off command's gate-level
# runs. The bad input is the same netlist with the driver of cpl_valid cut off.
GATES_BENCH_TESTS := bist cold_miss_burst firmware_rebuild invalidate_fetch one_volume_per_slice overwrite_fill_slot \
	register_port reset_mid_fill resets slice_fill_rate tap workload
GATES_BENCH_FILES = $(GATES_MODELS) \
	$(filter-out rtl/top/% models/AO22x1_ASAP7_75t_R.sv models/ICGx1_ASAP7_75t_R.sv,$(shell cat tb/files.f))

.PHONY: bench-netlist-top bench-netlist-bad
bench-netlist-top bench-netlist-bad: $(GATES_TOP_NETLIST) $(GATES_CELLS)
bench-netlist-top:
	rm -rf $(GATES)/$@
	mkdir -p $(GATES)/$@
	printf '%s\n' $(GATES_BENCH_FILES) $(GATES_TOP_NETLIST) > $(GATES)/$@/files.f
	status=0; \
	for test in $(GATES_BENCH_TESTS); do \
		$(call SIM_NETLIST,vmap_tb,$(GATES)/$@/files.f,+test=$$test +period_ns=0.714) > $(GATES)/$@/$$test.log 2>&1; \
		if grep -q "^BENCH PASS" $(GATES)/$@/$$test.log; then echo "$$test pass"; else echo "$$test FAIL"; status=1; fi; \
	done; \
	exit $$status

bench-netlist-bad:
	rm -rf $(GATES)/$@
	mkdir -p $(GATES)/$@
	sed 's/\.Y(cpl_valid)/.Y(cpl_valid_cut)/' $(GATES_TOP_NETLIST) > $(GATES)/$@/netlist.v
	! cmp -s $(GATES_TOP_NETLIST) $(GATES)/$@/netlist.v
	printf '%s\n' $(GATES_BENCH_FILES) $(GATES)/$@/netlist.v > $(GATES)/$@/files.f
	$(call SIM_NETLIST,vmap_tb,$(GATES)/$@/files.f,+test=workload +period_ns=0.714) > $(GATES)/$@/sim.log 2>&1 || true
	grep -E "^BENCH" $(GATES)/$@/sim.log
	! grep -q "^BENCH PASS" $(GATES)/$@/sim.log

# bad inputs: the four volume-table macros with a stuck data bit, and a run with no reset at all
bist-bad:
	rm -rf $(GATES)/$@
	mkdir -p $(GATES)/$@
	printf '%s\n' $(GATES_TOP_FILES) > $(GATES)/$@/files.f
	! $(call SIM_NETLIST,gates_top_bench,$(GATES)/$@/files.f,+test=bist) > $(GATES)/$@/sim.log 2>&1
	grep -E "PASS|FAIL|BIST register|macro" $(GATES)/$@/sim.log
	test "$$(grep -c '^macro .* failed' $(GATES)/$@/sim.log)" = 4
	grep -q "macro 24 failed" $(GATES)/$@/sim.log

reset-bad:
	rm -rf $(GATES)/$@
	mkdir -p $(GATES)/$@
	printf '%s\n' $(GATES_TOP_FILES) > $(GATES)/$@/files.f
	! $(call SIM_NETLIST,gates_top_bench,$(GATES)/$@/files.f,+test=reset +no_reset) > $(GATES)/$@/sim.log 2>&1
	grep -E "PASS|FAIL|unknown" $(GATES)/$@/sim.log
	grep -q "req_ready unknown" $(GATES)/$@/sim.log

# Load, capture and unload at the slice. The state that each flop captures is compared with what the synthesized
# netlist of the same run, loaded with the same state directly and fed the same inputs and macro outputs, takes
# at the same edge. The bad input holds the data inputs of 32 flops of chain 0 at zero and of the next 32 at one.
GATES_CAPTURE_SEED ?= 1
GATES_REFERENCE_NETLIST ?= $(SLICE_NETLIST)
.PHONY: capture-slice capture-bad
capture-slice capture-bad: $(GATES_SLICE_NETLIST) $(GATES_CELLS)
capture-bad: GATES_CAPTURE_EDIT = --tie @$(GATES)/$@/stuck_low.txt D "1'b0" --tie @$(GATES)/$@/stuck_high.txt D "1'b1"
capture-slice capture-bad:
	rm -rf $(GATES)/$@
	mkdir -p $(GATES)/$@
	python3 tb/gates/chain_flop.py $(GATES_SLICE_CHAINS) 0 1000 --count 32 > $(GATES)/$@/stuck_low.txt
	python3 tb/gates/chain_flop.py $(GATES_SLICE_CHAINS) 0 1032 --count 32 > $(GATES)/$@/stuck_high.txt
	python3 tb/gates/netlist_edit.py $(GATES_SLICE_NETLIST) $(GATES)/$@/netlist.v --top vmap_slice --rename vmap_slice_netlist \
		$(GATES_CAPTURE_EDIT)
	python3 tb/gates/netlist_edit.py $(GATES_REFERENCE_NETLIST) $(GATES)/$@/reference.v --top vmap_slice --rename vmap_slice_reference
	python3 tb/gates/capture_flops.py $(GATES_SLICE_CHAINS) $(GATES_SLICE_NETLIST) $(GATES)/$@/capture_flops.svh
	printf '%s\n' +incdir+$(GATES)/$@ $(GATES_MODELS) models/fakeram_256x128.sv \
		tb/gates/capture_slice_bench.sv $(GATES)/$@/netlist.v $(GATES)/$@/reference.v > $(GATES)/$@/files.f
	$(call SIM_NETLIST,capture_slice_bench,$(GATES)/$@/files.f,+seed=$(GATES_CAPTURE_SEED)) > $(GATES)/$@/sim.log 2>&1 \
		|| { tail -20 $(GATES)/$@/sim.log; $(if $(filter capture-bad,$@),true,exit 1); }
	grep -E "^(load|capture|unload)" $(GATES)/$@/sim.log
	$(if $(filter capture-bad,$@),grep -q "capture errors [1-9]",grep -q "capture PASS") $(GATES)/$@/sim.log

.PHONY: gates gates-bad
gates: equiv-synth-slice equiv-synth-top equiv-slice equiv-top flush-slice flush-top bist-netlist reset-netlist capture-slice \
	bench-netlist-top
gates-bad: equiv-bad flush-bad bist-bad reset-bad capture-bad bench-netlist-bad
