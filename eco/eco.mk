# GAIN HEADROOM ECO
# Release 1.2 is release 1.1 with the GAIN.headroom field, made as an ECO.
# The patches in eco/ are applied to a copy of the frozen sources, the copy
# is synthesized with the frozen script, and the registers whose next state
# the patch changes get their logic cones copied into the routed release 1.1
# database. Each stage is stamped with its inputs, as the base flow is.
include tools/eco.mk

GAIN_DIR := $(BUILD)/eco
GAIN_SRC := $(GAIN_DIR)/src
GAIN_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
GAIN_FILE_LIST := $(GAIN_DIR)/files.f
GAIN_SYNTH_DIR := $(GAIN_DIR)/synth
GAIN_NETLIST := $(GAIN_SYNTH_DIR)/$(TOP).v
GAIN_CHANGES := $(GAIN_DIR)/changes
GAIN_CONES := $(GAIN_DIR)/cones
GAIN_PNR := $(GAIN_DIR)/pnr
GAIN_PLAN := $(GAIN_PNR)/plan.tcl
GAIN_ODB := $(GAIN_PNR)/9_gain.odb
GAIN_DEF := $(GAIN_PNR)/$(TOP).def
GAIN_ROUTED := $(GAIN_PNR)/$(TOP).v
GAIN_GDS := $(GAIN_PNR)/$(TOP).gds
GAIN_PLACED := $(GAIN_DIR)/placed.v
GAIN_CONFIG := signoff/buea_crx_gain.toml
# The frozen design's files by their own paths, which the sub-makes below
# may not override.
GAIN_FROZEN_SYNTH := $(BUILD)/synth
GAIN_FROZEN_NETLIST := $(GAIN_FROZEN_SYNTH)/$(TOP).v
GAIN_START_ODB := $(BUILD)/pnr/8_eco.odb
GAIN_START_PLACED := $(BUILD)/pnr/4_place.odb
GAIN_COPIED := rtl model tb tests
GAIN_REGISTER_ARGS = $(addprefix --liberty ,$(EQ_LIBS)) --frozen $(GAIN_FROZEN_NETLIST) --frozen-registers $(GAIN_FROZEN_SYNTH)/registers.tsv \
  --patched $(GAIN_NETLIST) --patched-registers $(GAIN_SYNTH_DIR)/registers.tsv

.PHONY: gain-register-changes-again gain-plan-again gain-src gain-synth gain-layout gain-gds gain-placed gain-equivalence gain-equivalence-placed gain-equivalence-routed gain-checks gain-frozen-list

# PATCHED SOURCES
# The copy holds the frozen RTL, model, testbench and test cases with every
# patch applied, and a file list whose paths count from the project's root.
$(GAIN_DIR)/src.sha256: FORCE
	$(call stamp,$(GAIN_PATCHES) $(shell find $(GAIN_COPIED) -type f | LC_ALL=C sort),)

$(GAIN_FILE_LIST): $(GAIN_DIR)/src.sha256
	rm -rf $(GAIN_SRC) && mkdir -p $(GAIN_SRC)
	cp -r $(GAIN_COPIED) $(GAIN_SRC)/
	for patch in $(GAIN_PATCHES); do patch -d $(GAIN_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	sed -E 's@^([^/#+ ][^ ]*\.s?v)@$(GAIN_SRC)/\1@' $(GAIN_SRC)/rtl/files.f > $@
	@! grep -Ev '^(#|//|$$|$(GAIN_SRC)/)' $@ || { echo "gain-src: a line of $@ does not point into the copy"; rm -f $@; exit 1; }

gain-src: $(GAIN_FILE_LIST)

gain-synth: gain-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GAIN_SYNTH_DIR) FILE_LIST=$(GAIN_FILE_LIST)

# REGISTERS AND CONES
# The frozen netlist gets the new registers as placeholders, the comparison
# lists every register whose next state differs, and eco/registers.py takes
# the cones of those and of the new registers from the patched netlist.
$(GAIN_CHANGES)/inputs.sha256: FORCE | gain-synth $(GAIN_FROZEN_NETLIST)
	$(call stamp,eco/registers.py $(REGISTER_CHANGES_FILES) $(GAIN_FROZEN_NETLIST) $(GAIN_FROZEN_SYNTH)/registers.tsv $(GAIN_NETLIST) $(GAIN_SYNTH_DIR)/registers.tsv,'$(TOOL_VERSIONS)')

$(GAIN_CHANGES)/points.txt: $(GAIN_CHANGES)/inputs.sha256
	@mkdir -p $(GAIN_CHANGES)
	python3 eco/registers.py $(GAIN_REGISTER_ARGS) placeholders $(GAIN_CHANGES)/frozen_placeholders.v
	$(call run_register_changes,$(GAIN_CHANGES)/frozen_placeholders.v,$(GAIN_NETLIST),$(GAIN_CHANGES))

# The job alone, on the netlists as they stand, into a folder of its own.
# The sign-off's faults run it with a step budget too small to decide every
# point.
gain-register-changes-again:
	$(call run_register_changes,$(GAIN_CHANGES)/frozen_placeholders.v,$(GAIN_NETLIST),$(GAIN_DIR)/changes_again)

$(GAIN_CONES)/inputs.sha256: FORCE | $(GAIN_CHANGES)/points.txt
	$(call stamp,eco/registers.py $(GAIN_CHANGES)/points.txt,)

$(GAIN_CONES)/cones.tcl: $(GAIN_CONES)/inputs.sha256
	python3 eco/registers.py $(GAIN_REGISTER_ARGS) cones --points $(GAIN_CHANGES)/points.txt $(GAIN_CONES)

# LAYOUT
# The plan places the new registers and picks their chains on the routed
# release 1.1 database. The layout stage applies cones and plan to that
# database, places and routes what changed, repairs and fills.
$(GAIN_PNR)/plan.sha256: FORCE | $(GAIN_CONES)/cones.tcl $(GAIN_START_ODB)
	$(call stamp,eco/plan.tcl $(FLOW_SETTINGS) $(GAIN_CONES)/cones.tcl $(GAIN_START_ODB),'$(TOOL_VERSIONS)')

$(GAIN_PLAN): $(GAIN_PNR)/plan.sha256
	$(call run_layout,eco/plan.tcl,$(GAIN_PNR)/plan.log,BUILD_DIR=$(GAIN_PNR) ODB_IN=$(GAIN_START_ODB) CONES=$(GAIN_CONES)/cones.tcl PLAN_OUT=$@)
	@grep '^plan: ' $(GAIN_PNR)/plan.log

# The plan alone, on the databases as they stand, into a folder of its own.
# The sign-off's faults run it on a start database whose chains are out of
# balance.
gain-plan-again:
	$(call run_layout,eco/plan.tcl,$(GAIN_DIR)/plan_again.log,BUILD_DIR=$(GAIN_PNR) ODB_IN=$(GAIN_START_ODB) CONES=$(GAIN_CONES)/cones.tcl PLAN_OUT=$(GAIN_DIR)/plan_again.tcl)
	@grep '^plan: ' $(GAIN_DIR)/plan_again.log

$(GAIN_PNR)/9_gain.sha256: FORCE | $(GAIN_PLAN)
	$(call stamp,eco/layout.tcl eco/apply.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(GAIN_CONES)/cones.tcl $(GAIN_PLAN) $(GAIN_START_ODB),'$(TOOL_VERSIONS)')

$(GAIN_ODB) $(GAIN_DEF) $(GAIN_ROUTED) &: $(GAIN_PNR)/9_gain.sha256
	$(call run_layout,eco/layout.tcl,$(GAIN_PNR)/9_gain.log,BUILD_DIR=$(GAIN_PNR) ODB_IN=$(GAIN_START_ODB) ODB_OUT=$(GAIN_ODB) CONES=$(GAIN_CONES)/cones.tcl PLAN=$(GAIN_PLAN))
	@grep '^eco: ' $(GAIN_PNR)/9_gain.log | grep -v ' in chain '

gain-layout: $(GAIN_ODB)

$(GAIN_PNR)/gds.sha256: FORCE | $(GAIN_DEF)
	$(call stamp,flow/gds.py $(GAIN_DEF),'$(TOOL_VERSIONS)')

$(GAIN_GDS): $(GAIN_PNR)/gds.sha256
	BUILD_DIR=$(GAIN_PNR) DEF_IN=$(GAIN_DEF) GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py > $(GAIN_PNR)/gds.log 2>&1 \
	  || { tail -n 20 $(GAIN_PNR)/gds.log; exit 1; }
	@tail -n 1 $(GAIN_PNR)/gds.log

gain-gds: $(GAIN_GDS)

# The removed cells stand under the sign-off's [frozen] except list, which
# eco/frozen_except.py keeps. The build fails where the two part.
gain-frozen-list: $(GAIN_ODB)
	python3 eco/frozen_except.py --check $(GAIN_PNR)/eco_removed.txt $(GAIN_CONFIG)

# EQUIVALENCE
# The same cone copy on the placed release 1.1 database gives a netlist
# without the clock tree's copies of the clock gates. It is proved against
# the patched RTL, and the routed ECO netlist against it.
$(GAIN_DIR)/placed.sha256: FORCE | $(GAIN_PLAN) $(GAIN_START_PLACED)
	$(call stamp,eco/logic.tcl eco/apply.tcl $(GAIN_CONES)/cones.tcl $(GAIN_PLAN) $(GAIN_START_PLACED),'$(TOOL_VERSIONS)')

$(GAIN_PLACED): $(GAIN_DIR)/placed.sha256
	$(call run_layout,eco/logic.tcl,$(GAIN_DIR)/placed.log,BUILD_DIR=$(GAIN_PNR) ODB_IN=$(GAIN_START_PLACED) CONES=$(GAIN_CONES)/cones.tcl PLAN=$(GAIN_PLAN) NETLIST_OUT=$@)

# The sub-makes below take the ECO's files as made, with -o, so that
# their overrides never rebuild a stage of the release 1.1 flow.
GAIN_MADE := $(addprefix -o ,$(GAIN_NETLIST) $(GAIN_PLACED) $(GAIN_ODB) $(GAIN_DEF) $(GAIN_ROUTED) $(GAIN_GDS))

gain-placed: $(GAIN_PLACED)

gain-equivalence-placed: $(GAIN_PLACED) gain-synth
	$(MAKE) --no-print-directory $(GAIN_MADE) equivalence-placed EQ_NETLIST=$(GAIN_PLACED) NETLIST=$(GAIN_NETLIST) \
	  SYNTH_DIR=$(GAIN_SYNTH_DIR) FILE_LIST=$(GAIN_FILE_LIST) EQ_DIR=$(GAIN_DIR)/eq

gain-equivalence-routed: $(GAIN_PLACED) $(GAIN_ROUTED)
	$(call run_equivalence_routed,$(GAIN_PLACED),$(GAIN_ROUTED),$(GAIN_DIR)/eq/routed)

gain-equivalence:
	$(MAKE) --no-print-directory gain-equivalence-placed
	$(MAKE) --no-print-directory gain-equivalence-routed

# OWN CHECKS OF THE ECO LAYOUT
# The release 1.1 checks, on the ECO layout and the patched RTL. Hold
# buffers are counted against the logs of every step that repaired hold.
GAIN_CHECK_VARS = FINAL_ODB=$(GAIN_ODB) FINAL_DEF=$(GAIN_DEF) FINAL_NETLIST=$(GAIN_ROUTED) FINAL_GDS=$(GAIN_GDS) \
  CLOCKS_DIR=$(GAIN_DIR)/clocks HOLD_LOGS="$(PNR_DIR)/5_cts.log $(PNR_DIR)/8_eco.log $(GAIN_PNR)/9_gain.log" \
  VIEWS_DIR=$(GAIN_DIR)/views VIEWS_WORK=$(GAIN_DIR)/views_work VIEW_CHECK_DIR=$(GAIN_DIR)/views_check

gain-checks: $(GAIN_ODB) $(GAIN_GDS)
	$(MAKE) --no-print-directory reset-x FILE_LIST=$(GAIN_FILE_LIST) RESET_X_DIR=$(GAIN_DIR)/reset_x
	python3 scripts/check_floorplan.py --stage final $(GAIN_DEF)
	$(MAKE) --no-print-directory gain-frozen-list
	$(MAKE) --no-print-directory $(GAIN_MADE) scan-flush SCAN_FLUSH_NETLIST=$(GAIN_ROUTED) SCAN_FLUSH_DIR=$(GAIN_DIR)/scan_flush
	scripts/pending_gate.sh check_hold -- $(MAKE) --no-print-directory $(GAIN_MADE) check-hold $(GAIN_CHECK_VARS)
	scripts/pending_gate.sh check_clocks -- $(MAKE) --no-print-directory $(GAIN_MADE) check-clocks $(GAIN_CHECK_VARS)

# PICTURE, PIN TABLE AND INTEGRATION FIGURES OF THE ECO LAYOUT
GAIN_PICTURE := $(GAIN_DIR)/$(TOP).png

.PHONY: gain-picture gain-pin-table gain-integration-figures

gain-picture: $(GAIN_DEF)
	BUILD_DIR=$(GAIN_PNR) DEF_IN=$(GAIN_DEF) PICTURE=$(GAIN_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(GAIN_PNR)/picture.log 2>&1 \
	  || { tail -n 20 $(GAIN_PNR)/picture.log; exit 1; }

gain-pin-table:
	$(MAKE) --no-print-directory $(GAIN_MADE) pin-table $(GAIN_CHECK_VARS)

gain-integration-figures:
	$(MAKE) --no-print-directory $(GAIN_MADE) integration-figures $(GAIN_CHECK_VARS) SIGNOFF_DIR=$(BUILD)/signoff/buea_crx-gain
