GATES_THREADS ?= 2

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(1))))]

# netlist simulation, TOP,FILE_LIST,PLUSARGS
# Cells run without their timing, so every bench samples away from the clock edges.
SIM_NETLIST = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps --threads $(GATES_THREADS) \
	--top $(1) -f $(2) $(3)

# equivalence of a netlist against the RTL,
# DIR,TOP,RTL,BLACKBOXES,NETLIST,STAGES,CLOCKS,CONSTANTS,LIBS,LEFT_OUT_PORTS,NETLIST_EDITS
# The checker refuses paths through a symbolic link and inputs in its working folder, so DIR is a real path
# and the inputs lie in DIR/in. Ports that the RTL ties off and the layout drives (scan outputs) are left out
# on both sides.
define equivalence
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(9)) $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(10)) \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
python3 tb/gates/netlist_edit.py $(5) $(1)/in/net.v --top $(2) $(addprefix --internal ,$(10)) $(11) > $(1)/edit.log
$(if $(6),cp -r $(6) $(1)/in/stages)
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: $(call quoted_list,$(9))"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call quoted_list,$(7))"; \
  $(if $(word 2,$(7)),echo "control_rule: off";) \
  $(if $(8),echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(8))))}";) \
  echo "no_guess: true"; \
  $(if $(6),echo "hints: ['in/stages']";) \
  echo "threads: $(GATES_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
cd $(1) && { status=0; $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; echo $$status > status; }
{ echo "netlist $(5)"; \
  echo "reference $(2) from the RTL$(if $(4), with $(4) as a black box)"; \
  echo "constants $(or $(strip $(8)),none)"; \
  echo "clocks $(strip $(7))"; \
  echo "ports left out $(or $(strip $(10)),none)"; \
  echo "netlist edits $(or $(subst ',,$(subst ",,$(strip $(11)))),none)"; \
  echo "exit $$(cat $(1)/status)"; \
  grep -m1 "Verdict:" $(1)/run.log | sed 's/.*\] //' || echo "no verdict"; } | tee $(1)/result.txt
endef
EQUIV_WALL ?= 1800

# exit 0 alone is a proof; 1 is a difference, 2 no answer, 3 to 5 a refusal
equivalence_passed = test "$$(cat $(1)/status)" = 0
equivalence_differs = test "$$(cat $(1)/status)" = 1

# a small block for the bad-input case, TOP,FILES,LIBS,NETLIST
synthesize_small = $(SYNTH_EXE) --top $(1) $(addprefix --lib ,$(3)) --threads 1 --same-polarity \
	$(addprefix --dont-use ,$(SYNTH_DONT_USE)) -o $(4) $(2)
