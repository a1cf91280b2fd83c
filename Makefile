PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
CI := $(BUILD)/ci
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk
-include tools/gates.mk
-include model/model.mk

.PHONY: all help ci
all: place-slice

help:
	@echo "slice: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice eco-slice final-slice views-slice"
	@echo "top: synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top"
	@echo "checks: bench-slice bench-top early-slice early-top check-floorplan-slice check-floorplan-top"
	@echo "        check-chains-slice check-chains-top final-check-slice final-check-top mutants-slice mutants-top"
	@echo "        own-checks-slice own-checks-top flat-timing gates gates-bad"
	@echo "views: views views-ports views-ports-bad views-signoff views-check views-cases chain-table"
	@echo "all: ci signoff"

# A stage reruns when the digest of its inputs and settings changes, whatever the files' dates.
# Each stage's digest takes in the one before it, and a stale key file is removed at parse time.
digest = $(shell { cat $(1) /dev/null 2>/dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)
expire = $(shell test "$$(cat $(1) 2>/dev/null)" = "$(2)" || rm -f $(1))
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["$(2)"]))' $(1) 2>/dev/null)

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
kit_libs = $(foreach vt,$(1),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
KIT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# cells the flow never takes: the platform's weak and scan cells, and flops without a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN*_ASAP7*
SYNTH_DONT_USE = $(DONT_USE)

# pictures and other open tools
OPENROAD := openroad
SIGNOFF := signoff

# the slice's stages
include flow/slice/slice.mk

# the top's stages use the definitions above
-include flow/top/top.mk

# the project's own checks of what sign-off does not measure
-include scripts/checks.mk

# gate-level simulation and equivalence
-include tb/gates/gates.mk

# directed runs for the cases of the design review
include tb/review/review.mk

# hand-off views of both levels
include flow/views.mk

# the final database of each level: constraints that match, endpoints that are constrained, legal macros,
# connected supplies, routed nets, no router DRC, and slack that is met or listed in signoff/pending
.PHONY: final-check-slice final-check-top
final_check_spef = LEFS='$(1)' DEF=$(2) RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(3) \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/extract_spef.tcl > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }
final-check-slice: $(SLICE)/final.key
	mkdir -p $(SLICE)/reports
	$(call final_check_spef,$(SLICE_LEFS),$(SLICE)/final.def,$(SLICE)/reports/final_check.spef)
	DB=$(SLICE)/final.odb SDC=$(SLICE)/final.sdc PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(SLICE)/reports/final_check.spef \
		SLOW_LIBS='$(call kit_libs,RVT SLVT,SS) $(LIB_DIR)/fakeram_256x128.lib' \
		FAST_LIBS='$(call kit_libs,RVT SLVT,FF) $(LIB_DIR)/fakeram_256x128.lib' \
		$(PNR_RUN) scripts/check_final.tcl > $(SLICE)/reports/final_check.log 2>&1 || true
	python3 scripts/check_final.py $(SLICE)/reports/final_check.log --level vmap_slice

# the asynchronous resets, bounded by set_max_delay alone, the reserved request bits, which nothing reads, and
# the first stages of the reset synchronizers that those resets feed
TOP_UNCONSTRAINED := rst_n reg_rst_n trst_n 'req_data[[]10[6-9]]' 'req_data[[]11[0-9]]' 'req_data[[]12[0-7]]' \
	'u_reset.u_core_sync.meta*/D' 'u_reset.u_register_sync.meta*/D'
final-check-top: $(TOP)/final.key
	mkdir -p $(TOP)/reports
	$(call final_check_spef,$(TOP_LEFS),$(TOP)/final.def,$(TOP)/reports/final_check.spef)
	DB=$(TOP)/final.odb SDC=$(TOP)/final.sdc PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(TOP)/reports/final_check.spef \
		SLOW_LIBS='$(call kit_libs,RVT SLVT,SS) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_SLOW)' \
		FAST_LIBS='$(call kit_libs,RVT SLVT,FF) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_FAST)' \
		$(PNR_RUN) scripts/check_final.tcl > $(TOP)/reports/final_check.log 2>&1 || true
	python3 scripts/check_final.py $(TOP)/reports/final_check.log --level vmap_top --expected $(TOP_UNCONSTRAINED)

# the judge of the final check against its own cases: the good log passes, the bad and the cut-off ones fail
.PHONY: final-check-cases
final-check-cases:
	python3 scripts/check_final.py tests/cases/final/good_final_check.log --level vmap_slice --pending /dev/null
	! python3 scripts/check_final.py tests/cases/final/bad_final_check.log --level vmap_slice --pending /dev/null
	! python3 scripts/check_final.py tests/cases/final/crashed_final_check.log --level vmap_slice --pending /dev/null
	printf 'vmap_slice:slack:setup/func/SS  listed for the case\n' > $(BUILD)/pending_case
	sed 's/^setup wns 16.6 ps/setup wns -5.2 ps/' tests/cases/final/good_final_check.log > $(BUILD)/listed_case.log
	python3 scripts/check_final.py $(BUILD)/listed_case.log --level vmap_slice --pending $(BUILD)/pending_case \
		| grep -q "listed  setup slack"
	! python3 scripts/check_final.py $(BUILD)/listed_case.log --level vmap_slice --pending /dev/null

# mutants and coverage of each level's bench, each in a folder of its own
.PHONY: mutants-slice mutants-top coverage-slice coverage-top
mutants-slice mutants-top coverage-slice coverage-top:
	rm -rf $(CI)/$@
	$(SIGNOFF) run signoff/vmap_$(lastword $(subst -, ,$@)).toml --only $(firstword $(subst -, ,$@)) --out $(CI)/$@ -j $(THREADS)

# the whole sign-off: every level rebuilt as far as GDS, the sign-off command at each level, then the project's
# own checks, flat timing and the gate-level benches on the final layouts. The steps run in order, and a failed
# step fails the target without stopping the later ones.
SIGNOFF_STEPS := final-slice views-slice final-top signoff-slice signoff-top own-checks-slice own-checks-top \
	flat-timing gates
.PHONY: signoff signoff-slice signoff-top
signoff:
	mkdir -p $(BUILD)/signoff
	: > $(BUILD)/signoff/steps.txt
	MAKE="$(MAKE)" scripts/run_steps.sh $(BUILD)/signoff signoff $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, after a change that moves the main figures.
# SIGNOFF_JOBS sets the command's parallel checks apart from the layout's threads, which fix its results.
SIGNOFF_JOBS ?= $(THREADS)
signoff-slice signoff-top:
	$(SIGNOFF) run signoff/vmap_$(lastword $(subst -, ,$@)).toml --out $(BUILD)/signoff/vmap_$(lastword $(subst -, ,$@)) \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# continuous integration
# Two lanes run side by side: the layout of both levels, in order, since the top reads the views that the slice's
# steps have just written, and the function checks on the sources. Each lane keeps the threads of one run.
CI_LAYOUT_STEPS := final-slice views-slice early-slice check-floorplan-slice check-chains-slice final-check-slice \
	final-top early-top check-floorplan-top check-chains-top final-check-top own-exceptions-top views views-ports views-ports-bad \
	equiv-slice equiv-top flush-slice capture-slice flush-top bist-netlist reset-netlist \
	flush-bad capture-bad bist-bad reset-bad bench-netlist-top bench-netlist-bad
CI_FUNCTION_STEPS := bench-slice bench-top review-cases review-cases-bad final-check-cases check-chains-cases check-scripts \
	views-cases \
	equiv-bad-case \
	coverage-slice coverage-top mutants-slice mutants-top

ci:
	rm -rf $(CI)
	mkdir -p $(CI)
	: > $(CI)/steps.txt
	MAKE="$(MAKE)" scripts/run_steps.sh $(CI) layout $(CI_LAYOUT_STEPS) & layout=$$!; \
	MAKE="$(MAKE)" scripts/run_steps.sh $(CI) function $(CI_FUNCTION_STEPS) & function=$$!; \
	status=0; \
	wait $$layout || status=1; \
	wait $$function || status=1; \
	exit $$status
