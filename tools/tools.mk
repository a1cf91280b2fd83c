THREADS ?= 4

# synthesis
SYNTH_EXE := gatesyn
SYNTH_VERSION = $(SYNTH_EXE) --version

# synthesize TOP,FILES,SDC,LIBS,BLACKBOXES,NETLIST,REPORT_DIR,RESETS
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_NETLIST='$(6)' SYNTH_REPORTS='$(7)' SYNTH_RESETS='$(8)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_EXE) $(PROJECT)/tools/synth.tcl
SYNTH_EFFORT ?= high

# place and route: the stock flow and our own scripts run on this binary
PNR_EXE := /usr/local/bin/laypnr
PNR_VERSION = $(PNR_EXE) -version
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# stock flow on the router, CONFIG,WORK_HOME
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# simulation and equivalence
SIM_EXE := poppy
SIM_VERSION = $(SIM_EXE) --version
EQUIV_EXE := eqcheck
EQUIV_VERSION = $(EQUIV_EXE) --version

# simulate FILELIST,TOPS,PLUSARGS
simulate = $(SIM_EXE) sim -f $(1) $(addprefix --top ,$(2)) $(3) --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# simulate_activity FILELIST,TOPS,PLUSARGS,SAIF,SCOPE,FROM (FROM in ps; the run ends at its own finish)
# --threads alone was seen to leave 14 more threads running while activity is written
simulate_activity = $(SIM_EXE) sim -f $(1) $(addprefix --top ,$(2)) $(3) --seed 1 --timescale 1ns/1ps -nospecify \
	--threads $(THREADS) --build-threads $(THREADS) --activity $(4) --activity-scope $(5) --activity-from $(6)
