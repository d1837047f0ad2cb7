# GAIN.SETTLE ECO
# Release 2.3 is release 2.2 with the GAIN.settle field, made with release
# 2.2's spare cells and metal alone on its routed database. The patches in
# eco/ are applied to a copy of the frozen sources, which the bench, the
# proofs and the four-state check read.
SETTLE_DIR := $(BUILD)/eco
SETTLE_SRC := $(SETTLE_DIR)/src
SETTLE_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
SETTLE_FILE_LIST := $(SETTLE_DIR)/files.f
SETTLE_SYNTH_DIR := $(SETTLE_DIR)/synth
SETTLE_NETLIST := $(SETTLE_SYNTH_DIR)/$(TOP).v
SETTLE_CONFIG := signoff/buea_crx6sp-settle.toml
SETTLE_COPIED := rtl model tb tests

.PHONY: settle-src settle-synth settle-bench

# PATCHED SOURCES
# The copy holds the frozen RTL, model, testbench and test cases with every
# patch applied, and a file list whose paths count from the project's root.
$(SETTLE_DIR)/src.sha256: FORCE
	$(call stamp,$(SETTLE_PATCHES) $(shell find $(SETTLE_COPIED) -type f | LC_ALL=C sort),)

$(SETTLE_FILE_LIST): $(SETTLE_DIR)/src.sha256
	rm -rf $(SETTLE_SRC) && mkdir -p $(SETTLE_SRC)
	cp -r $(SETTLE_COPIED) $(SETTLE_SRC)/
	for patch in $(SETTLE_PATCHES); do patch -d $(SETTLE_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -E 's@^([^/#+ ][^ ]*\.s?v)@$(SETTLE_SRC)/\1@' $(SETTLE_SRC)/rtl/files.f > $@
	@! grep -Ev '^(#|//|$$|$(SETTLE_SRC)/)' $@ || { echo "settle-src: a line of $@ does not point into the copy"; rm -f $@; exit 1; }

settle-src: $(SETTLE_FILE_LIST)

settle-synth: settle-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SETTLE_SYNTH_DIR) FILE_LIST=$(SETTLE_FILE_LIST)

settle-bench: settle-src
	signoff run $(SETTLE_CONFIG) --only design,bench,mutants,coverage --out $(SETTLE_DIR)/signoff_bench

# LAYOUT
# The plan picks the spares and the chain places on the routed release 2.2
# database and writes the connection list. The layout stage applies it and
# strips the wiring of every changed net and of the held nets next to a
# used spare pin. A scratch session routes those nets with every other
# net held as special wiring, and their wiring is spliced into the patched
# DEF, which is the final layout. Each stage is stamped with its inputs, as
# the base flow is.
SETTLE_PNR := $(SETTLE_DIR)/pnr
SETTLE_START_ODB := $(PNR_DIR)/8_eco.odb
SETTLE_START_PLACED := $(PNR_DIR)/4_place.odb
SETTLE_CONNECTIONS := $(SETTLE_PNR)/connections.tcl
SETTLE_PATCHED := $(SETTLE_PNR)/9_patched.def
SETTLE_ROUTE_NETS := $(SETTLE_PNR)/route_nets.txt
SETTLE_SCRATCH := $(SETTLE_PNR)/9_scratch.def
SETTLE_DEF := $(SETTLE_PNR)/$(TOP).def
SETTLE_ODB := $(SETTLE_PNR)/9_settle.odb
SETTLE_ROUTED := $(SETTLE_PNR)/$(TOP).v
SETTLE_GDS := $(SETTLE_PNR)/$(TOP).gds
SETTLE_PLACED := $(SETTLE_DIR)/placed.v

.PHONY: settle-plan settle-layout settle-gds settle-placed

$(SETTLE_PNR)/plan.sha256: FORCE | $(SETTLE_START_ODB)
	$(call stamp,eco/settle.tcl eco/apply.tcl $(FLOW_SETTINGS) $(SETTLE_START_ODB),'$(TOOL_VERSIONS)')

$(SETTLE_CONNECTIONS): $(SETTLE_PNR)/plan.sha256
	$(call run_layout,eco/settle.tcl,$(SETTLE_PNR)/plan.log,BUILD_DIR=$(SETTLE_PNR) ODB_IN=$(SETTLE_START_ODB) CONNECTIONS_OUT=$@)
	@grep '^eco: ' $(SETTLE_PNR)/plan.log | grep -v ' flops$$'

settle-plan: $(SETTLE_CONNECTIONS)

$(SETTLE_PNR)/9_patched.sha256: FORCE | $(SETTLE_CONNECTIONS)
	$(call stamp,eco/layout.tcl eco/apply.tcl $(FLOW_SETTINGS) $(SETTLE_CONNECTIONS) $(SETTLE_START_ODB),'$(TOOL_VERSIONS)')

$(SETTLE_PATCHED) $(SETTLE_ROUTE_NETS) &: $(SETTLE_PNR)/9_patched.sha256
	$(call run_layout,eco/layout.tcl,$(SETTLE_PNR)/9_patched.log,BUILD_DIR=$(SETTLE_PNR) ODB_IN=$(SETTLE_START_ODB) \
	  CONNECTIONS=$(SETTLE_CONNECTIONS) ROUTE_OUT=$(SETTLE_ROUTE_NETS) ODB_OUT=$(SETTLE_PNR)/9_patched.odb DEF_OUT=$(SETTLE_PATCHED))
	@grep '^eco: ' $(SETTLE_PNR)/9_patched.log | grep -v '^eco: freed '

$(SETTLE_PNR)/9_scratch.sha256: FORCE | $(SETTLE_PATCHED)
	$(call stamp,eco/route.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SETTLE_PATCHED) $(SETTLE_ROUTE_NETS),'$(TOOL_VERSIONS)')

$(SETTLE_SCRATCH): $(SETTLE_PNR)/9_scratch.sha256
	@mkdir -p $(SETTLE_PNR)/reports
	$(call run_layout,eco/route.tcl,$(SETTLE_PNR)/9_scratch.log,BUILD_DIR=$(SETTLE_PNR) DEF_IN=$(SETTLE_PATCHED) \
	  ROUTE_NETS=$(SETTLE_ROUTE_NETS) DRC_OUT=$(SETTLE_PNR)/reports/scratch_drc.rpt \
	  ANTENNA_OUT=$(SETTLE_PNR)/reports/scratch_antenna.rpt DEF_OUT=$@)
	@grep '^eco: ' $(SETTLE_PNR)/9_scratch.log
	python3 eco/antennas.py $(SETTLE_PNR)/9_scratch.log $(SETTLE_PNR)/reports/scratch_antenna.rpt

$(SETTLE_PNR)/splice.sha256: FORCE | $(SETTLE_SCRATCH)
	$(call stamp,eco/splice.py $(SETTLE_PATCHED) $(SETTLE_SCRATCH) $(SETTLE_ROUTE_NETS) $(SETTLE_PNR)/reports/scratch_drc.rpt,)

$(SETTLE_DEF): $(SETTLE_PNR)/splice.sha256
	python3 eco/splice.py $(SETTLE_PATCHED) $(SETTLE_SCRATCH) $(SETTLE_ROUTE_NETS) $(SETTLE_PNR)/reports/scratch_drc.rpt $@

$(SETTLE_PNR)/9_settle.sha256: FORCE | $(SETTLE_DEF)
	$(call stamp,eco/final.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(SETTLE_DEF),'$(TOOL_VERSIONS)')

$(SETTLE_ODB) $(SETTLE_ROUTED) &: $(SETTLE_PNR)/9_settle.sha256
	$(call run_layout,eco/final.tcl,$(SETTLE_PNR)/9_settle.log,BUILD_DIR=$(SETTLE_PNR) DEF_IN=$(SETTLE_DEF) \
	  ODB_OUT=$(SETTLE_ODB) NETLIST_OUT=$(SETTLE_ROUTED))
	@grep '^eco: ' $(SETTLE_PNR)/9_settle.log

settle-layout: $(SETTLE_ODB)

$(SETTLE_PNR)/gds.sha256: FORCE | $(SETTLE_DEF)
	$(call stamp,flow/gds.py $(SETTLE_DEF),'$(TOOL_VERSIONS)')

$(SETTLE_GDS): $(SETTLE_PNR)/gds.sha256
	BUILD_DIR=$(PNR_DIR) DEF_IN=$(SETTLE_DEF) GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py > $(SETTLE_PNR)/gds.log 2>&1 \
	  || { tail -n 20 $(SETTLE_PNR)/gds.log; exit 1; }
	@tail -n 1 $(SETTLE_PNR)/gds.log

settle-gds: $(SETTLE_GDS)

# EQUIVALENCE
# The same connection list on the placed release 2.2 database gives a
# netlist without the clock tree's copies of the clock gates. It is proved
# against the patched RTL, and the routed ECO netlist against it by
# register names.
$(SETTLE_DIR)/placed.sha256: FORCE | $(SETTLE_CONNECTIONS) $(SETTLE_START_PLACED)
	$(call stamp,eco/logic.tcl eco/apply.tcl $(SETTLE_CONNECTIONS) $(SETTLE_START_PLACED),'$(TOOL_VERSIONS)')

$(SETTLE_PLACED): $(SETTLE_DIR)/placed.sha256
	$(call run_layout,eco/logic.tcl,$(SETTLE_DIR)/placed.log,BUILD_DIR=$(SETTLE_PNR) ODB_IN=$(SETTLE_START_PLACED) \
	  CONNECTIONS=$(SETTLE_CONNECTIONS) NETLIST_OUT=$@)
	@grep '^eco: ' $(SETTLE_DIR)/placed.log

settle-placed: $(SETTLE_PLACED)

# The sub-makes below take the ECO's files as made, with -o, so that their
# overrides never rebuild a stage of the release 2.2 flow.
SETTLE_MADE = $(addprefix -o ,$(SETTLE_NETLIST) $(SETTLE_PLACED) $(SETTLE_ODB) $(SETTLE_DEF) $(SETTLE_ROUTED) $(SETTLE_GDS))

.PHONY: settle-equivalence settle-equivalence-placed settle-equivalence-routed

settle-equivalence-placed: $(SETTLE_PLACED) settle-synth
	$(MAKE) --no-print-directory $(SETTLE_MADE) equivalence-placed EQ_NETLIST=$(SETTLE_PLACED) NETLIST=$(SETTLE_NETLIST) \
	  SYNTH_DIR=$(SETTLE_SYNTH_DIR) FILE_LIST=$(SETTLE_FILE_LIST) EQ_DIR=$(SETTLE_DIR)/eq

settle-equivalence-routed: $(SETTLE_PLACED) $(SETTLE_ROUTED)
	$(call run_equivalence_routed,$(SETTLE_PLACED),$(SETTLE_ROUTED),$(SETTLE_DIR)/eq/routed)

settle-equivalence:
	$(MAKE) --no-print-directory settle-equivalence-placed
	$(MAKE) --no-print-directory settle-equivalence-routed

# OWN CHECKS OF THE ECO LAYOUT
# Release 2.2's checks, on the ECO layout and the patched RTL. Hold buffers
# are counted against the logs of every step that repaired hold; the ECO
# adds none.
SETTLE_CHECK_VARS = FINAL_ODB=$(SETTLE_ODB) FINAL_DEF=$(SETTLE_DEF) FINAL_NETLIST=$(SETTLE_ROUTED) FINAL_GDS=$(SETTLE_GDS) \
  CLOCKS_DIR=$(SETTLE_DIR)/clocks VIEWS_DIR=$(SETTLE_DIR)/views VIEWS_WORK=$(SETTLE_DIR)/views_work \
  VIEW_CHECK_DIR=$(SETTLE_DIR)/views_check SIGNOFF_DIR=$(BUILD)/signoff/buea_crx6sp-settle

.PHONY: settle-checks settle-views

settle-checks: $(SETTLE_ODB) $(SETTLE_GDS)
	$(MAKE) --no-print-directory reset-x FILE_LIST=$(SETTLE_FILE_LIST) RESET_X_DIR=$(SETTLE_DIR)/reset_x
	python3 scripts/check_floorplan.py --stage final $(SETTLE_DEF)
	$(MAKE) --no-print-directory $(SETTLE_MADE) scan-flush SCAN_FLUSH_NETLIST=$(SETTLE_ROUTED) SCAN_FLUSH_DIR=$(SETTLE_DIR)/scan_flush
	scripts/pending_gate.sh check_hold -- $(MAKE) --no-print-directory $(SETTLE_MADE) check-hold $(SETTLE_CHECK_VARS)
	scripts/pending_gate.sh check_clocks -- $(MAKE) --no-print-directory $(SETTLE_MADE) check-clocks $(SETTLE_CHECK_VARS)

settle-views: $(SETTLE_ODB) $(SETTLE_GDS)
	$(MAKE) --no-print-directory $(SETTLE_MADE) views $(SETTLE_CHECK_VARS)
	$(MAKE) --no-print-directory $(SETTLE_MADE) check-views $(SETTLE_CHECK_VARS)

# PICTURE, PIN TABLE AND INTEGRATION FIGURES OF THE ECO LAYOUT
# The picture shows the rerouted nets and the spares in use.
SETTLE_PICTURE := $(SETTLE_DIR)/$(TOP).png

.PHONY: settle-picture settle-pin-table settle-integration-figures

settle-picture: $(SETTLE_DEF)
	BUILD_DIR=$(PNR_DIR) DEF_IN=$(SETTLE_DEF) ROUTE_NETS=$(SETTLE_ROUTE_NETS) PICTURE=$(SETTLE_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit eco/picture.tcl > $(SETTLE_PNR)/picture.log 2>&1 \
	  || { tail -n 20 $(SETTLE_PNR)/picture.log; exit 1; }

settle-pin-table:
	$(MAKE) --no-print-directory $(SETTLE_MADE) pin-table $(SETTLE_CHECK_VARS)

settle-integration-figures:
	$(MAKE) --no-print-directory $(SETTLE_MADE) integration-figures $(SETTLE_CHECK_VARS) \
	  SIGNOFF_RUN="$(SIGNOFF_RUN)"

# The -o options that keep every ECO file as it stands, for the sign-off's
# faults.
.PHONY: settle-made

settle-made:
	@echo $(SETTLE_MADE) -o $(SETTLE_CONNECTIONS) -o $(SETTLE_PATCHED) -o $(SETTLE_SCRATCH)
