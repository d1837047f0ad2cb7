# EQUIVALENCE CHECK
# $(call run_equivalence,NETLIST,FOLDER): proves NETLIST equal to the RTL with
# scan held off. scan_out is taken off the reference, and a copy of the
# netlist keeps it as a plain wire. Both proofs leave out the spare cells,
# which the copy checks are joined to nothing else.
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
EQ_LIBS := $(CELL_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(SRAM_LIB_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(SRAM_LIB_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
EQ_BUDGET ?= 1800

define run_equivalence
	@rm -rf $(2)/in && mkdir -p $(2)/in
	$(GATESYN) ref --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v -f $(FILE_LIST) > $(2)/ref.log 2>&1 \
	  || { tail -n 20 $(2)/ref.log; exit 1; }
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; s/^\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;/  wire $$1scan_out;/m' \
	  $(1) > $(2)/in/net.v
	@grep -Eq '^ *wire (\[[0-9]+:[0-9]+\] )?scan_out;' $(2)/in/net.v || { echo "eqcheck: scan_out not found as a port of $(1)"; exit 1; }
	python3 scripts/spares.py $(2)/in/net.v $(2)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	$(call write_eqcheck_job,tools/eqcheck_job.tpl,$(2))
	@echo "eqcheck: $(1) against the RTL"
	$(call run_eqcheck_job,$(2))
endef

# ROUTED NETLIST
# $(call run_equivalence_routed,PLACED,ROUTED,FOLDER): proves the routed netlist
# equal to the placed one register by register, with the scan chains free in
# both. Together with the placed netlist's proof against the RTL this covers
# the routed netlist.
define run_equivalence_routed
	@rm -rf $(3)/in && mkdir -p $(3)/in
	python3 scripts/spares.py $(1) $(3)/in/placed.v
	python3 scripts/spares.py $(2) $(3)/in/routed.v
	$(call write_eqcheck_job,tools/eqcheck_routed.tpl,$(3))
	@echo "eqcheck: $(2) against $(1)"
	$(call run_eqcheck_job,$(3))
endef

# JOB FILE AND VERDICT
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. Only exit 0
# passes, because a difference can also end as 2.
define write_eqcheck_job
	@libs=$$(printf "'%s', " $(EQ_LIBS)); sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$${libs%, }|" \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' $(1) > $(2)/job.yaml
endef

define run_eqcheck_job
	@cd "$$(realpath $(1))" || exit 1; start=$$(date +%s); status=0; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h 'Verdict:' run.log | tail -n 1; \
	  echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { echo "FAIL  equivalence in $(1): not proved"; exit 1; }
endef

# PLACED NETLIST
# $(call write_placed_netlist,ODB,NETLIST)
define write_placed_netlist
	@printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(basename $(2))_netlist.tcl
	$(LAYPNR) -no_init -no_splash -exit -log $(basename $(2))_netlist.log $(basename $(2))_netlist.tcl > /dev/null \
	  || { tail -n 20 $(basename $(2))_netlist.log; exit 1; }
endef

# SCAN FLUSH
# $(call run_scan_flush,NETLIST,FOLDER): the simulator shifts the prepared
# pattern through the netlist with the kit's cell and SRAM models, from an
# unknown state.
define run_scan_flush
	$(POPPY) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --threads $(THREADS) -f $(2)/plusargs.f \
	  $(CELL_LIB_DIR)/verilog/primitives.v $(CELL_LIB_DIR)/verilog/sky130_fd_sc_hd.v \
	  $(SRAM_LIB_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_LIB_DIR)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(1) tests/scan_flush/scan_flush_tb.sv --top scan_flush_tb --seed 1 > $(2)/sim.log 2>&1 \
	  || { grep -E 'FLUSH|error|fatal' $(2)/sim.log | tail -n 20; exit 1; }
	@grep -q 'FLUSH DONE' $(2)/sim.log || { echo "scan flush: the simulation ended early, see $(2)/sim.log"; exit 1; }
endef
