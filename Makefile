# SETTINGS
THREADS ?= 8
LANES ?=
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

TOP := buea_crx
BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
FILE_LIST := rtl/files.f
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v
SIGNOFF_CONFIG := signoff/$(TOP).toml
FLOW_SETTINGS := flow/settings.tcl

RTL_FILES := $(filter-out +% -%,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FILE_LIST)))

include tools/tools.mk

.PHONY: all synth floorplan pdn place picture check-floorplan bench reset-x early ci signoff clean FORCE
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
# Floorplan, power grid, scan swap, global placement, scan stitch and
# detailed placement, each saved as build/pnr/N_name.odb. The floorplan and
# the placed design are also written as DEF for the checks.
# $(call layout_stage,STAGE,SCRIPT,INPUT,DEF): INPUT is the previous
# database, or the netlist for the floorplan.
define layout_stage
$(PNR_DIR)/$(1).sha256: FORCE | $(3)
	$$(call stamp,$(2) $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(3),'$$(TOOL_VERSIONS)')

$(PNR_DIR)/$(1).odb $(if $(4),$(PNR_DIR)/$(1).def) &: $(PNR_DIR)/$(1).sha256 | $(3)
	$$(call run_layout,$(2),$(PNR_DIR)/$(1).log,$(if $(filter %.odb,$(3)),ODB_IN=$(3)) ODB_OUT=$(PNR_DIR)/$(1).odb $(if $(4),DEF_OUT=$(PNR_DIR)/$(1).def))
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST),def))
$(eval $(call layout_stage,2_pdn,flow/pdn.tcl,$(PNR_DIR)/1_floorplan.odb,))
$(eval $(call layout_stage,3_scan_swap,flow/scan_swap.tcl,$(PNR_DIR)/2_pdn.odb,))
$(eval $(call layout_stage,4_place,flow/place.tcl,$(PNR_DIR)/3_scan_swap.odb,def))

PLACED_DEF := $(PNR_DIR)/4_place.def
PLACED_ODB := $(PNR_DIR)/4_place.odb
EARLY_INPUT := $(PLACED_DEF)

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PLACED_ODB)

# The final layout comes from clock tree synthesis and routing, which the
# flow does not run yet.
$(PNR_DIR)/$(TOP).def $(PNR_DIR)/$(TOP).gds:
	@echo "$@: the flow ends at detailed placement ($(PLACED_DEF)); clock tree and routing are not in it yet"; exit 1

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
RESET_X_DIR := $(BUILD)/reset_x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@{ printf '%s\n' $(RTL_FILES); \
	   echo $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v; \
	   echo $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v; \
	   echo tb/cells/sky130_fd_sc_hd__sdlclkp_2.v; \
	   echo tests/reset_x/reset_x_tb.sv; } > $(RESET_X_DIR)/files.f
	$(call run_reset_x,$(RESET_X_DIR)/files.f,$(RESET_X_DIR)/reset_x.log)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

ci: bench reset-x synth place early check-floorplan
	$(MAKE) eqcheck EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) scan-flush

signoff: $(NETLIST) $(PNR_DIR)/$(TOP).def $(PNR_DIR)/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG)

# NETLIST CHECKS
# The equivalence check takes the placed netlist once a placement exists,
# else the synthesized one, and EQ_NETLIST can name another. The scan flush
# shifts a pattern through every chain of the placed netlist.
include tools/eqcheck.mk

PLACED_NETLIST := $(PLACED_ODB:.odb=.v)
EQ_NETLIST ?= $(if $(wildcard $(PLACED_ODB)),$(PLACED_NETLIST),$(NETLIST))
EQ_DIR := $(BUILD)/eq
SCAN_FLUSH_NETLIST ?= $(PLACED_NETLIST)
SCAN_FLUSH_DIR := $(BUILD)/scan_flush

.PHONY: eqcheck scan-flush

$(PLACED_NETLIST): $(PLACED_ODB)
	$(call write_placed_netlist,$<,$@)

eqcheck: $(EQ_NETLIST) $(NETLIST)
	$(call run_eqcheck,$(EQ_NETLIST),$(EQ_DIR))

scan-flush: $(SCAN_FLUSH_NETLIST)
	@rm -rf $(SCAN_FLUSH_DIR)
	python3 scripts/scan_flush.py prepare $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_DIR)
	$(call run_scan_flush,$(SCAN_FLUSH_NETLIST),$(SCAN_FLUSH_DIR))
	python3 scripts/scan_flush.py judge $(SCAN_FLUSH_DIR)

# PICTURE
PICTURE := $(BUILD)/$(TOP).png

picture: $(PICTURE)

$(PICTURE): $(PLACED_ODB)
	BUILD_DIR=$(PNR_DIR) DEF_IN=$(PLACED_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/signoff_bench $(BUILD)/eq $(BUILD)/scan_flush $(BUILD)/reset_x $(PICTURE)
