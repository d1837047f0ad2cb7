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
# four states, and exits 1 on an unknown control output or clock gate. The
# last RESETX line must be the pass.
define run_reset_x
	@mkdir -p $(dir $(2))
	$(POPPY) sim -f $(1) --top reset_x_tb --seed 1 > $(2) 2>&1 || { grep -E 'RESETX|FATAL|error' $(2) | tail -n 20; exit 1; }
	@grep '^RESETX gates ' $(2) || { echo "reset check: no gate count in $(2)"; exit 1; }
	@test "$$(grep '^RESETX' $(2) | tail -n 1)" = 'RESETX PASS' || { echo "reset check: no verdict in $(2)"; exit 1; }
	@grep 'RESETX PASS' $(2)
endef

# $(call run_reset_x_damaged,FILE_LIST,LOG,GATE): the same run on damaged RTL
# must fail, and name GATE in a line of its own.
define run_reset_x_damaged
	@mkdir -p $(dir $(2))
	@if $(POPPY) sim -f $(1) --top reset_x_tb --seed 1 > $(2) 2>&1; then echo "damaged reset check: the run passed, see $(2)"; exit 1; fi
	@grep -E '^RESETX (FAIL gate|gates) ' $(2) || true
	@grep -qF 'RESETX FAIL gate reset_x_tb.dut.$(3).' $(2) || { echo "damaged reset check: no unknown enable reported on $(3), see $(2)"; exit 1; }
	@echo "damaged reset check: failed on $(3) as expected"
endef

# CLOCK CHECK AND HAND-OFF VIEWS
# $(call run_clock_check,ODB,PLAN,FOLDER): one session a corner prints the
# clk_smp figures. Every corner runs, and the recipe fails on a failed figure
# or a session that stopped before its last line.
define run_clock_check
	@mkdir -p $(3)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  log=$(3)/clocks_$$corner.log; rc=0; \
	  BUILD_DIR=$(PNR_DIR) ODB_IN=$(1) SKEW_PLAN=$(2) SDC_FUNC=$(SDC_FUNC) CORNER=$$corner THREADS=$(THREADS) \
	    $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) -log $$log scripts/check_clocks.tcl > /dev/null || rc=$$?; \
	  grep -E '^(PASS|FAIL|INFO) ' $$log; \
	  grep -Eq '^(PASS|FAIL) +[^ ]+ +[0-9]+ failed$$' $$log \
	    || { echo "FAIL  $$corner  stopped before the end, see $$log"; tail -n 5 $$log; rc=1; }; \
	  test $$rc -eq 0 || status=1; \
	done; exit $$status
endef

# $(call write_corner_views,ODB,SDC,FOLDER,WORK): one session a corner writes
# its Liberty model and SPEF into FOLDER, and the first also the abstract LEF.
define write_corner_views
	@mkdir -p $(3) $(4)
	@for corner in $(VIEW_CORNERS); do \
	  log=$(4)/views_$$corner.log; \
	  lef=$$(test $$corner = $(firstword $(VIEW_CORNERS)) && echo $(3)/$(TOP).lef); \
	  echo "views: $$corner"; \
	  BUILD_DIR=$(PNR_DIR) ODB_IN=$(1) SDC_MODEL=$(2) CORNER=$$corner VIEWS_DIR=$(3) LEF_OUT=$$lef THREADS=$(THREADS) \
	    $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) -log $$log scripts/write_views.tcl > /dev/null \
	    || { tail -n 20 $$log; exit 1; }; \
	done
endef

# $(call run_hold_check,DEF,LEFS,LOGS): the hold-buffer share, with the
# number of buffers that hold repair reported in LOGS as a cross-check.
define run_hold_check
	@for log in $(3); do test -r $$log || { echo "FAIL  hold buffers not measured: no log $$log"; exit 1; }; done
	python3 scripts/check_hold_buffers.py $(1) $(addprefix --lef ,$(2)) \
	  $(if $(3),--logged $$(sed -n 's/.*Inserted \([0-9]*\) hold buffers.*/\1/p' $(3) | awk '{n += $$1} END {print n + 0}'))
endef

# VIEW READ-BACK CHECK
# $(call run_view_check,VIEWS,FOLDER,CORNERS): two sessions a corner read the
# views back, the netlist with its SPEF first, then the abstract and the model
# under the wrapper that the first one writes. Every corner runs, and the
# recipe fails on a failed check or a session that stopped before its last
# line.
define run_view_check
	@status=0; for corner in $(3); do \
	  rm -rf $(2)/$$corner; mkdir -p $(2)/$$corner; \
	  for part in netlist abstract; do \
	    log=$(2)/$$corner/$$part.log; rc=0; \
	    BUILD_DIR=$(PNR_DIR) VIEWS_DIR=$(1) CHECK_DIR=$(2)/$$corner CORNER=$$corner VIEW_PART=$$part THREADS=$(VIEW_CHECK_THREADS) \
	      $(LAYPNR) -no_init -no_splash -exit -threads $(VIEW_CHECK_THREADS) -log $$log scripts/check_views.tcl > /dev/null || rc=$$?; \
	    grep -E '^(PASS|FAIL|INFO|PORT) ' $$log; \
	    grep -Eq "^(PASS|FAIL) +$$corner +$$part [0-9]+ failed$$" $$log \
	      || { echo "FAIL  $$corner  $$part session stopped before the end, see $$log"; tail -n 5 $$log; rc=1; }; \
	    test $$rc -eq 0 || status=1; \
	  done; \
	done; exit $$status
endef

# STAGING OCCUPANCY CHECK
# $(call run_staging_bound,FILE_LIST,FOLDER,RUN): one run of the main bench
# with the occupancy check bound into every lane staging. The simulator must
# end the run at $finish with exit status 0, and the log must hold the bench's
# pass, one maximum a lane and the check's pass. The bench itself exits 0 on
# BENCH FAIL, so the status alone is not enough.
define run_staging_bound
	@mkdir -p $(2)
	@rm -f $(2)/$(3).log $(2)/$(3).status
	$(POPPY) sim --timescale 1ns/1ps --threads 1 -f $(1) --top buea_crx_tb --seed 1 +test=$(3) +period_ns=9.765625 \
	  --status $(2)/$(3).status --status-ended > $(2)/$(3).log 2>&1 \
	  || { grep -E '^(STAGING|BENCH)|ERROR|FATAL|error' $(2)/$(3).log | tail -n 20; exit 1; }
	@grep -E '^(STAGING|BENCH|FIGURE block_cycles)' $(2)/$(3).log
	@grep -qx 'ran 0' $(2)/$(3).status && grep -q '^finish ' $(2)/$(3).status \
	  || { echo "staging bound: $(3) did not end at its finish, see $(2)/$(3).status"; exit 1; }
	@grep -qx 'BENCH PASS' $(2)/$(3).log || { echo "staging bound: no BENCH PASS in $(2)/$(3).log"; exit 1; }
	@test "$$(grep -c '^STAGING MAX ' $(2)/$(3).log)" = "$(STAGING_LANES)" \
	  || { echo "staging bound: not $(STAGING_LANES) lanes watched in $(2)/$(3).log"; exit 1; }
	@grep -q '^STAGING PASS ' $(2)/$(3).log || { echo "staging bound: no STAGING PASS in $(2)/$(3).log"; exit 1; }
endef

# $(call run_staging_bound_damaged,FILE_LIST,FOLDER,RUN,BOUND): the same run
# with the check built for a shallower BOUND must end at the check's $fatal,
# with a line that names the lane and the count above BOUND.
define run_staging_bound_damaged
	@mkdir -p $(2)
	@rm -f $(2)/$(3).log $(2)/$(3).status
	@if $(POPPY) sim --timescale 1ns/1ps --threads 1 -f $(1) -DSTAGING_BOUND=$(4) --top buea_crx_tb --seed 1 \
	  +test=$(3) +period_ns=9.765625 --status $(2)/$(3).status --status-ended > $(2)/$(3).log 2>&1; then \
	  echo "damaged staging bound: the run passed, see $(2)/$(3).log"; exit 1; fi
	@grep -E '^STAGING (FAIL|MAX)' $(2)/$(3).log || true
	@grep -q '^fatal ' $(2)/$(3).status || { echo "damaged staging bound: the run did not end at the check, see $(2)/$(3).status"; exit 1; }
	@grep -Eq '^STAGING FAIL [^ ]+\.g_lane\[[0-9]+\]\.u_lane\.u_staging cycle [0-9]+ count [0-9]+ bound $(4) depth [0-9]+: word_count above the bound' $(2)/$(3).log \
	  || { echo "damaged staging bound: no excess over $(4) reported, see $(2)/$(3).log"; exit 1; }
	@echo "damaged staging bound: $(3) failed on the bound of $(4) as expected"
endef
