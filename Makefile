# SETTINGS
THREADS ?= 8
LANES ?=
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# The GDS merge needs a Python with the klayout module; the machine names it
# in PYTHON_EXE, and python3 stands in where that is unset.
PYTHON_EXE ?= $(firstword $(wildcard /opt/eda/bin/python3) python3)

TOP := buea_crx
BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
FILE_LIST := rtl/files.f
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v
SIGNOFF_CONFIG := signoff/$(TOP)6sp.toml
FLOW_SETTINGS := flow/settings.tcl

RTL_FILES := $(filter-out +% -%,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FILE_LIST)))

include tools/tools.mk

.PHONY: all synth floorplan pdn place cts route eco gds picture check-floorplan bench reset-x reset-x-damaged early ci signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# Each stage depends on a stamp of the hashes of its inputs, which is
# rewritten only when they change. A stage is therefore run again when the
# content of an input changes, not its date. Inputs that other stages make
# are order-only prerequisites, so that only their stamped content counts.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC),'LANES=$(LANES)' '$(TOOL_VERSIONS)')

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

synth: $(NETLIST)

# LAYOUT
# Floorplan, power grid, scan swap, global placement, scan stitch, detailed
# placement, clock trees, routing and the ECO round, each saved as
# build/pnr/N_name.odb. The floorplan and the placed design are also written
# as DEF for the checks. Routing writes the final DEF and netlist, which the
# ECO round rewrites only when it changes the layout, so the GDS follows it.
# $(call layout_stage,STAGE,SCRIPT,INPUT,DEF,SOURCED): INPUT is the previous
# database, or the netlist for the floorplan; SOURCED names files that the
# script sources besides the flow settings.
define layout_stage
$(PNR_DIR)/$(1).sha256: FORCE | $(3)
	$$(call stamp,$(2) $(5) $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(3),'$$(TOOL_VERSIONS)')

$(PNR_DIR)/$(1).odb $(if $(4),$(PNR_DIR)/$(1).def) &: $(PNR_DIR)/$(1).sha256 | $(3)
	$$(call run_layout,$(2),$(PNR_DIR)/$(1).log,$(if $(filter %.odb,$(3)),ODB_IN=$(3)) ODB_OUT=$(PNR_DIR)/$(1).odb $(if $(4),DEF_OUT=$(PNR_DIR)/$(1).def))
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST),def))
$(eval $(call layout_stage,2_pdn,flow/pdn.tcl,$(PNR_DIR)/1_floorplan.odb,))
$(eval $(call layout_stage,3_scan_swap,flow/scan_swap.tcl,$(PNR_DIR)/2_pdn.odb,))
$(eval $(call layout_stage,4_place,flow/place.tcl,$(PNR_DIR)/3_scan_swap.odb,def))
$(eval $(call layout_stage,5_cts,flow/cts.tcl,$(PNR_DIR)/4_place.odb,,scripts/skew_plan.tcl))
$(eval $(call layout_stage,6_route,flow/route.tcl,$(PNR_DIR)/5_cts.odb,))

# The ECO round times the routed database with the flow's own extraction,
# so the final layout follows from committed files alone. It also sets the
# early SRAM branches to the skew plan.
$(PNR_DIR)/8_eco.sha256: FORCE | $(PNR_DIR)/6_route.odb
	$(call stamp,flow/eco.tcl scripts/skew_plan.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(PNR_DIR)/6_route.odb,'$(TOOL_VERSIONS)')

$(PNR_DIR)/8_eco.odb: $(PNR_DIR)/8_eco.sha256 | $(PNR_DIR)/6_route.odb
	$(call run_layout,flow/eco.tcl,$(PNR_DIR)/8_eco.log,ODB_IN=$(PNR_DIR)/6_route.odb ODB_OUT=$(PNR_DIR)/8_eco.odb)

PLACED_DEF := $(PNR_DIR)/4_place.def
PLACED_ODB := $(PNR_DIR)/4_place.odb
EARLY_INPUT := $(PLACED_DEF)

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PLACED_ODB)
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
eco: $(PNR_DIR)/8_eco.odb
gds: $(PNR_DIR)/$(TOP).gds

$(PNR_DIR)/$(TOP).def $(PNR_DIR)/$(TOP).v: $(PNR_DIR)/8_eco.odb
	@test -s $@ || { echo "$@: routing wrote no such file"; exit 1; }

# The GDS merges the final DEF with the kit's cell and SRAM layouts.
$(PNR_DIR)/7_gds.sha256: FORCE | $(PNR_DIR)/8_eco.odb
	$(call stamp,flow/gds.py $(PNR_DIR)/8_eco.odb,'$(TOOL_VERSIONS)')

$(PNR_DIR)/$(TOP).gds: $(PNR_DIR)/7_gds.sha256 | $(PNR_DIR)/8_eco.odb
	BUILD_DIR=$(PNR_DIR) DEF_IN=$(PNR_DIR)/$(TOP).def GDS_OUT=$@ $(PYTHON_EXE) flow/gds.py > $(PNR_DIR)/7_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/7_gds.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/7_gds.log

# CHECKS
check-floorplan: $(PLACED_ODB)
ifneq ($(wildcard scripts/check_floorplan.py),)
	python3 scripts/check_floorplan.py $(PLACED_DEF)
else
	$(call run_layout,scripts/check_floorplan.tcl,$(PNR_DIR)/check_floorplan.log,ODB_IN=$(PLACED_ODB) DEF_IN=$(PLACED_DEF))
endif

# Four-state reset check on the RTL, with the kit's SRAM models and the
# clock gate's behavioural model.
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
RESET_X_MODELS := $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/cells/sky130_fd_sc_hd__sdlclkp_2.v
RESET_X_BENCH := tests/reset_x/gate_check.sv tests/reset_x/reset_x_tb.sv
RESET_X_DIR := $(BUILD)/reset_x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RTL_FILES) $(RESET_X_MODELS) $(RESET_X_BENCH) > $(RESET_X_DIR)/files.f
	$(call run_reset_x,$(RESET_X_DIR)/files.f,$(RESET_X_DIR)/reset_x.log)

# The same check on a copy of the RTL in which the settings gate takes its
# enable from an unreset register. It passes only when the check reports
# that gate.
RESET_X_DAMAGED_DIR := $(BUILD)/reset_x_damaged

reset-x-damaged:
	@mkdir -p $(RESET_X_DAMAGED_DIR)
	sed 's/assign settings_write = apply_global || apply_slot;/assign settings_write = held_data[0];/' rtl/cfg_smp.sv > $(RESET_X_DAMAGED_DIR)/cfg_smp.sv
	@grep -q 'assign settings_write = held_data' $(RESET_X_DAMAGED_DIR)/cfg_smp.sv || { echo "reset-x-damaged: the edit no longer applies to rtl/cfg_smp.sv"; exit 1; }
	@printf '%s\n' $(patsubst rtl/cfg_smp.sv,$(RESET_X_DAMAGED_DIR)/cfg_smp.sv,$(RTL_FILES)) $(RESET_X_MODELS) $(RESET_X_BENCH) > $(RESET_X_DAMAGED_DIR)/files.f
	$(call run_reset_x_damaged,$(RESET_X_DAMAGED_DIR)/files.f,$(RESET_X_DAMAGED_DIR)/reset_x.log,u_cfg.u_settings_gate)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# CI runs the bench, mutants and coverage through the sign-off, the
# four-state reset check, the staging occupancy check, the flow to the GDS,
# the early sign-off on the placed DEF, the floorplan and scan check, the
# proof of the routed netlist, the scan flush, the hold and clock checks, and
# the sign-off's layout checks.
ci: bench reset-x synth gds early check-floorplan
	python3 scripts/check_floorplan.py --stage final $(FINAL_DEF)
	$(MAKE) staging-bound staging-bound-damaged
	$(MAKE) equivalence
	$(MAKE) scan-flush SCAN_FLUSH_NETLIST=$(FINAL_NETLIST)
	scripts/pending_gate.sh check_hold -- $(MAKE) check-hold
	scripts/pending_gate.sh check_clocks -- $(MAKE) check-clocks
	signoff run $(SIGNOFF_CONFIG) --only routing,antenna,slack,electrical,clocks --out $(BUILD)/signoff_layout

# The whole sign-off, then the project's own checks of what it does not
# measure. A miss of an own check passes only while tb/pending lists it.
# SIGNOFF_FLAGS can add --record or --release.
signoff: $(NETLIST) $(PNR_DIR)/$(TOP).def $(PNR_DIR)/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) reset-x check-floorplan
	python3 scripts/check_floorplan.py --stage final $(FINAL_DEF)
	$(MAKE) staging-bound staging-bound-damaged
	$(MAKE) equivalence
	$(MAKE) scan-flush SCAN_FLUSH_NETLIST=$(FINAL_NETLIST)
	scripts/pending_gate.sh check_hold -- $(MAKE) check-hold
	scripts/pending_gate.sh check_clocks -- $(MAKE) check-clocks
	$(MAKE) views
	$(MAKE) check-views

# NETLIST CHECKS
# The equivalence check takes the placed netlist once a placement exists,
# else the synthesized one, and EQ_NETLIST can name another. The routed
# netlist, with the clock tree's copies of the clock gates, is proved equal
# to the placed one, and equivalence runs both proofs on the same placed
# netlist. The scan flush shifts a pattern through every chain of the placed
# netlist.
include tools/equivalence.mk

PLACED_NETLIST := $(PLACED_ODB:.odb=.v)
ROUTED_NETLIST := $(PNR_DIR)/$(TOP).v
EQ_NETLIST ?= $(if $(wildcard $(PLACED_ODB)),$(PLACED_NETLIST),$(NETLIST))
EQ_DIR := $(BUILD)/eq
EQ_ROUTED_DIR := $(EQ_DIR)/routed
SCAN_FLUSH_NETLIST ?= $(PLACED_NETLIST)
SCAN_FLUSH_DIR := $(BUILD)/scan_flush

.PHONY: equivalence-placed equivalence equivalence-routed scan-flush

$(PLACED_NETLIST): $(PLACED_ODB)
	$(call write_placed_netlist,$<,$@)

equivalence-placed: $(EQ_NETLIST) $(NETLIST)
	$(call run_equivalence,$(EQ_NETLIST),$(EQ_DIR))

equivalence-routed: $(PLACED_NETLIST) $(ROUTED_NETLIST)
	$(call run_equivalence_routed,$(PLACED_NETLIST),$(ROUTED_NETLIST),$(EQ_ROUTED_DIR))

equivalence:
	$(MAKE) equivalence-placed EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) equivalence-routed

scan-flush: $(SCAN_FLUSH_NETLIST)
	@rm -rf $(SCAN_FLUSH_DIR)
	python3 scripts/scan_flush.py prepare $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_DIR)
	$(call run_scan_flush,$(SCAN_FLUSH_NETLIST),$(SCAN_FLUSH_DIR))
	python3 scripts/scan_flush.py judge $(SCAN_FLUSH_DIR)

# PICTURE
PICTURE := $(BUILD)/$(TOP).png

picture: $(PICTURE)

$(PICTURE): $(PNR_DIR)/$(TOP).def
	BUILD_DIR=$(PNR_DIR) DEF_IN=$(PNR_DIR)/$(TOP).def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/signoff_bench $(BUILD)/eq $(BUILD)/scan_flush $(BUILD)/reset_x $(BUILD)/reset_x_damaged $(PICTURE)

# HAND-OFF VIEWS
# The final layout as a block for a parent design: the GDS, an abstract LEF,
# the final netlist, both SDCs, and a Liberty model and SPEF at each corner.
# The models are timed from a copy of the functional SDC without
# set_driving_cell, made here and never committed.
FINAL_ODB ?= $(PNR_DIR)/8_eco.odb
FINAL_DEF ?= $(PNR_DIR)/$(TOP).def
FINAL_NETLIST ?= $(PNR_DIR)/$(TOP).v
FINAL_GDS ?= $(PNR_DIR)/$(TOP).gds
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work

.PHONY: views check-clocks check-hold

views: $(FINAL_ODB) $(FINAL_NETLIST) $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC_FUNC) > $(VIEWS_WORK)/func_model.sdc
	@! grep -n set_driving_cell $(VIEWS_WORK)/func_model.sdc || { echo "views: set_driving_cell is left in the model SDC"; exit 1; }
	$(call write_corner_views,$(FINAL_ODB),$(VIEWS_WORK)/func_model.sdc,$(VIEWS_DIR),$(VIEWS_WORK))
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/$(TOP).v
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)

# CLOCK AND HOLD-BUFFER CHECKS
# The clock check measures clk_smp on the final database at each corner
# against the skew plan. The hold check counts the cells that hold repair
# named hold<N> in the final DEF, and compares their number with the logs
# of the steps that ran it.
SKEW_PLAN ?= scripts/skew_plan.tcl
CLOCKS_DIR ?= $(BUILD)/clocks
HOLD_LOGS ?= $(PNR_DIR)/5_cts.log $(PNR_DIR)/8_eco.log
HOLD_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

check-clocks: $(FINAL_ODB)
	$(call run_clock_check,$(FINAL_ODB),$(SKEW_PLAN),$(CLOCKS_DIR))

check-hold: $(FINAL_DEF)
	$(call run_hold_check,$(FINAL_DEF),$(HOLD_LEFS),$(HOLD_LOGS))

# HAND-OFF VIEW CHECK, PIN TABLE AND INTEGRATION FIGURES
# check-views reads every view of build/views back at each corner and compares
# the Liberty model's setup and clock-to-output with the block's own timing.
# check-views-damaged shows it failing on a Liberty without the adc_ovr pin
# and on a SPEF without the adc_ovr net, both made here from the views.
VIEW_CHECK_DIR ?= $(BUILD)/views_check
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEW_CHECK_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,$(TOP).lef $(TOP).v func.sdc \
  $(foreach corner,$(VIEW_CHECK_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef))
DAMAGED_DIR := $(BUILD)/views_damaged
DAMAGED_CORNER := tt_025C_1v80
PIN_TABLE := doc/pins.rst
INTEGRATION_FIGURES := doc/integration_figures.rst
SIGNOFF_DIR ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_RUN ?= the whole sign-off of this layout

.PHONY: check-views check-views-damaged pin-table integration-figures

check-views:
	@for file in $(VIEW_FILES); do test -s $$file || { echo "FAIL  no view $$file, see make views"; exit 1; }; done
	$(call run_view_check,$(VIEWS_DIR),$(VIEW_CHECK_DIR),$(VIEW_CHECK_CORNERS))

check-views-damaged:
	@rm -rf $(DAMAGED_DIR)
	@for kind in lib_pin spef_net; do mkdir -p $(DAMAGED_DIR)/$$kind; ln -s $(abspath $(VIEWS_DIR))/* $(DAMAGED_DIR)/$$kind/; done
	rm $(DAMAGED_DIR)/lib_pin/$(TOP)_$(DAMAGED_CORNER).lib
	awk '!skip && /pin\("adc_ovr"\)/ {skip = 1; depth = 0} skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next} {print}' \
	  $(VIEWS_DIR)/$(TOP)_$(DAMAGED_CORNER).lib > $(DAMAGED_DIR)/lib_pin/$(TOP)_$(DAMAGED_CORNER).lib
	rm $(DAMAGED_DIR)/spef_net/$(TOP)_$(DAMAGED_CORNER).spef
	awk -v name=adc_ovr '$$1 ~ /^\*[0-9]+$$/ && $$2 == name && id == "" {id = $$1} $$1 == "*D_NET" && ($$2 == id || $$2 == name) {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
	  $(VIEWS_DIR)/$(TOP)_$(DAMAGED_CORNER).spef > $(DAMAGED_DIR)/spef_net/$(TOP)_$(DAMAGED_CORNER).spef
	@for kind in lib_pin spef_net; do \
	  if $(MAKE) --no-print-directory check-views VIEWS_DIR=$(DAMAGED_DIR)/$$kind VIEW_CHECK_DIR=$(DAMAGED_DIR)/$${kind}_check \
	       VIEW_CHECK_CORNERS=$(DAMAGED_CORNER) > $(DAMAGED_DIR)/$$kind.log 2>&1; then \
	    echo "FAIL  check-views passes the damaged views in $(DAMAGED_DIR)/$$kind"; exit 1; fi; \
	  grep -E '^FAIL ' $(DAMAGED_DIR)/$$kind.log; \
	done
	@grep -Eq 'netlist ports in the Liberty +1 missing +adc_ovr' $(DAMAGED_DIR)/lib_pin.log \
	  || { echo "FAIL  the Liberty without adc_ovr failed for another reason"; exit 1; }
	@grep -Eq 'nets with loads and no parasitics +1 nets +adc_ovr' $(DAMAGED_DIR)/spef_net.log \
	  || { echo "FAIL  the SPEF without the adc_ovr net failed for another reason"; exit 1; }
	@echo "PASS  check-views fails on both damaged views"

pin-table: $(FINAL_DEF)
	python3 scripts/pin_table.py $(FINAL_DEF) $(PIN_TABLE)

integration-figures:
	python3 scripts/integration_figures.py --clocks $(CLOCKS_DIR) --views-check $(VIEW_CHECK_DIR) \
	  --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --lef $(VIEWS_DIR)/$(TOP).lef \
	  --sdc $(SDC_FUNC) --signoff $(SIGNOFF_DIR) --run "$(SIGNOFF_RUN)" \
	  --corners "$(VIEW_CORNERS)" --output $(INTEGRATION_FIGURES)

# POWER BY GROUP
# power-groups splits the sign-off's power report by cell class, unit and
# release 2.1 group, and compares it with POWER_BEFORE when that names an
# older report. power-groups-damaged shows it failing on a copy whose first
# instance line lost its last two fields.
POWER_REPORT = $(SIGNOFF_DIR)/power/instances.tsv
POWER_BEFORE ?=
POWER_DAMAGED_DIR := $(BUILD)/power_groups_damaged

.PHONY: power-groups power-groups-damaged

power-groups:
	python3 scripts/power_groups.py $(if $(POWER_BEFORE),$(POWER_BEFORE) --compare )$(POWER_REPORT)

power-groups-damaged:
	@rm -rf $(POWER_DAMAGED_DIR)
	@mkdir -p $(POWER_DAMAGED_DIR)
	awk 'table && !done {sub(/\t[^\t]*\t[^\t]*$$/, ""); done = 1} /^instance\t/ {table = 1} {print}' \
	  $(POWER_REPORT) > $(POWER_DAMAGED_DIR)/instances.tsv
	@if python3 scripts/power_groups.py $(POWER_DAMAGED_DIR)/instances.tsv > $(POWER_DAMAGED_DIR)/power_groups.log 2>&1; then \
	  echo "FAIL  power-groups passes the damaged report in $(POWER_DAMAGED_DIR)"; exit 1; fi
	@grep -E '^FAIL ' $(POWER_DAMAGED_DIR)/power_groups.log
	@grep -Eq '^FAIL .*instances.tsv:[0-9]+: cannot parse' $(POWER_DAMAGED_DIR)/power_groups.log \
	  || { echo "FAIL  the damaged report failed for another reason"; exit 1; }
	@echo "PASS  power-groups fails on the damaged report"

# FAULT DAMAGE
# Damage that the sign-off's faults plant in their copy of the build. The
# target rewrites the final database in place, so it is run only there.
.PHONY: fault-sram-clock-delay

fault-sram-clock-delay:
	$(call run_layout,tests/faults/delay_sram_clock.tcl,$(PNR_DIR)/fault_damage.log,ODB_IN=$(FINAL_ODB) ODB_OUT=$(FINAL_ODB).damaged)
	mv $(FINAL_ODB).damaged $(FINAL_ODB)

# STAGING BOUND
# The main bench on the RTL with a check bound into every lane staging, which
# fails when word_count exceeds the six-lane figure of the staging depth or
# reaches DEPTH. Both runs end every lane's blocks in the same cycle, and
# holdoff also holds rng_ready low for most of two dwells. The damaged run
# builds the check for 38 words, one below the deepest lane of workload, and
# passes only when the check reports the excess.
STAGING_BOUND_DIR := $(BUILD)/staging_bound
STAGING_BOUND_DAMAGED_DIR := $(BUILD)/staging_bound_damaged
STAGING_LANES := 6
STAGING_BOUND_FILES = $(RTL_FILES) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/cells/sky130_fd_sc_hd__sdlclkp_2.v \
  $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])') \
  tests/staging_bound/staging_bound.sv

.PHONY: staging-bound staging-bound-damaged

staging-bound:
	@mkdir -p $(STAGING_BOUND_DIR)
	@printf '%s\n' $(STAGING_BOUND_FILES) > $(STAGING_BOUND_DIR)/files.f
	$(call run_staging_bound,$(STAGING_BOUND_DIR)/files.f,$(STAGING_BOUND_DIR),workload)
	$(call run_staging_bound,$(STAGING_BOUND_DIR)/files.f,$(STAGING_BOUND_DIR),holdoff)

staging-bound-damaged:
	@mkdir -p $(STAGING_BOUND_DAMAGED_DIR)
	@printf '%s\n' $(STAGING_BOUND_FILES) > $(STAGING_BOUND_DAMAGED_DIR)/files.f
	$(call run_staging_bound_damaged,$(STAGING_BOUND_DAMAGED_DIR)/files.f,$(STAGING_BOUND_DAMAGED_DIR),workload,38)
