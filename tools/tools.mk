# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Version lines, read only when a stamp needs them.
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version)

# SYNTHESIS
# The log holds the tool's notes (FLOW-040 gives cells and slack); the run
# record makes the exit status tell whether the run came to its end.
define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	FILE_LIST=$(FILE_LIST) SDC_FUNC=$(SDC_FUNC) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) LANES=$(LANES) \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|^synth:' $(SYNTH_DIR)/synth.log
endef

# LAYOUT
# $(call run_layout,SCRIPT,LOG,SETTINGS): one step of the layout. The script
# takes its files from the environment, SETTINGS adds such as ODB_IN=FILE.
define run_layout
	@mkdir -p $(PNR_DIR)
	BUILD_DIR=$(PNR_DIR) NETLIST=$(NETLIST) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(3) \
	  $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null \
	  || { tail -n 40 $(2); exit 1; }
endef

# FOUR-STATE RESET CHECK
# $(call run_reset_x,FILE_LIST,LOG): the simulator runs the check bench in
# four states, and exits 1 on an unknown control output.
define run_reset_x
	@mkdir -p $(dir $(2))
	$(POPPY) sim -f $(1) --top reset_x_tb --seed 1 > $(2) 2>&1 || { grep -E 'RESETX|FATAL|error' $(2) | tail -n 20; exit 1; }
	@grep -q 'RESETX PASS' $(2) || { echo "reset check: no verdict in $(2)"; exit 1; }
	@grep 'RESETX PASS' $(2)
endef
