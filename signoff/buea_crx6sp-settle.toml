include = "signoff/buea_crx6sp.limits.toml"
name = "buea_crx6sp-settle"
design = "eco/design.json"

[files]
synth = "build/eco/synth/buea_crx.v"
def = "build/eco/pnr/buea_crx.def"
gds = "build/eco/pnr/buea_crx.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Release 2.2 drew 218.9 mW on the workload at tt.
[[goal]]
figure = "power_mw"
max = 240

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement, which rewires scan_in and scan_out"

# MACROS
# The layout reads a run-time copy of each SRAM's LEF with an antenna gate
# area on every input, which the kit's LEF lacks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pnr/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pnr/macro/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# PORTS
# The locked limits budget the scan ports in shift mode only. Nothing samples
# them in functional mode, where they keep the shift rule of 40% of their
# chain's clock period so that every port is timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1"]
reason = "the SRAM Liberty sets a 0.04 ns slew limit on address pins that no cell of the kit can drive; they are held to the SDC's 0.75 ns design limit, and the macros' setup and hold tables do not depend on that slew; on the memories that use port 0 alone, addr1 is tied to a constant and never switches"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n", "rst_fab_n", "rst_ring_n"]
reason = "each reset pin asserts asynchronously and is released through the two-stage reset synchroniser of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_smp.stage2", "u_rst_fab.stage2", "u_rst_ring.stage2"]
reason = "a domain's synchronised reset reaches the other side of the output FIFO and of the ring handshakes only through that side's two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["pps_in"]
reason = "the pulse per second is asynchronous and passes a two-stage synchroniser ahead of its edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "the output FIFO's pointers are Gray-coded, so one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.smp_running", "u_fifo.fab_running"]
reason = "each side of the output FIFO tells the other by a level flag that it runs, which changes only on a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_map.settings_request", "u_cfg.settings_acknowledge", "u_cfg.status_request", "u_map.status_acknowledge"]
reason = "the settings and status handshakes are four-phase, with level requests and acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].word"]
reason = "a FIFO word is read only once the synchronised write pointer has passed it, and written again only once the synchronised read pointer has"

[[crossing]]
scheme = "qualified"
from = ["u_map.settings_address", "u_map.settings_data"]
reason = "the ring side holds the address and data of a write from its request until the acknowledge returns, and clk_smp takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.status_flags", "u_cfg.status_pps_ignored", "u_cfg.status_pps_missed", "u_cfg.status_bins_dropped", "u_cfg.status_adc_overrange", "u_cfg.status_block_cycles"]
reason = "the sample side holds the status words from its request until the acknowledge returns, and clk_ring copies them on the synchronised request"


# FROZEN LAYOUT
[frozen]
start = "build/pnr/buea_crx.def"
keep = ["base_layers", "pins", "pin_order", "ports", "outline", "clock_tree"]
layers = ["met5", "via4"]
reason = "the GAIN.settle change is made with release 2.2's spare cells and metal alone, so every cell, pin and fill of release 2.2 stays where it is and met5 and via4 are left as they were; the three spare flops that become u_map.gain_settle, u_adc.blank_settle and u_cfg.gain_settle join the clock leaves of their functional neighbours, so the tree gains exactly these three sinks"
except = ["spare_092_sdfrtp_1", "spare_108_sdfrtp_1", "spare_132_sdfrtp_1"]

# The ECO adds no cell. It reroutes the nets whose connections change and
# the held nets that pass within 1 um of a used spare pin, 94 on the first
# ECO layout (55 changed and 39 freed).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 94

# FAULTS
# One fault for each own check of the ECO layout. The build is over 3 GB,
# so every large built file that a check reads is listed under needs.
# Commands that take a thread count are given one, because the faults run
# four at a time. make settle-made names every ECO file, so that a check
# takes it as it stands.
[[fault]]
name = "upsized_nand"
build = "sed -i 's/ sky130_fd_sc_hd__nand2_1 / sky130_fd_sc_hd__nand2_8 /' build/eco/pnr/buea_crx.def"
command = "python3 scripts/check_floorplan.py --stage final build/eco/pnr/buea_crx.def"
says = "FAIL utilization"
needs = ["build/eco/pnr/buea_crx.def"]

# A spare that reads logic but drives nothing is neither used nor unused.
[[fault]]
name = "half_joined_spare"
build = "perl -pi -e 's/ \\( spare_114_nand2_2 Y \\)//' build/eco/pnr/buea_crx.def"
command = "python3 scripts/check_floorplan.py --stage final build/eco/pnr/buea_crx.def"
says = "FAIL spare use"
needs = ["build/eco/pnr/buea_crx.def"]

# A delay in front of one SRAM clock pin moves that pin off its plan.
[[fault]]
name = "late_coefficient_clock"
build = "make fault-sram-clock-delay FINAL_ODB=build/eco/pnr/9_settle.odb THREADS=1"
command = "make -o build/eco/pnr/9_settle.odb check-clocks FINAL_ODB=build/eco/pnr/9_settle.odb CLOCKS_DIR=build/eco/clocks VIEW_CORNERS=ff_n40C_1v95 THREADS=1"
says = "FAIL  ff_n40C_1v95  u_chan.u_mac.u_coef clk0"
needs = ["build/eco/pnr/9_settle.odb"]

[[fault]]
name = "renamed_hold_buffers"
build = "sed -i 's/^    - hold/    - hold_buffer_/' build/eco/pnr/buea_crx.def"
command = "make -o build/eco/pnr/buea_crx.def check-hold FINAL_DEF=build/eco/pnr/buea_crx.def"
says = "FAIL  hold buffers by name 0,"
needs = ["build/eco/pnr/buea_crx.def", "build/pnr/5_cts.log", "build/pnr/8_eco.log"]

# The routed ECO netlist is proved against the placed one by register
# names. A swapped gate leaves a register whose data differs.
[[fault]]
name = "swapped_routed_gate"
build = "sed -i '0,/ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nor2_1 /' build/eco/pnr/buea_crx.v"
command = "make $(make -s settle-made) settle-equivalence-routed THREADS=1"
says = "FAIL  equivalence in build/eco/eq/routed: not proved"
needs = ["build/eco/pnr/buea_crx.v", "build/eco/placed.v"]

# A used spare left out of the routed netlist, as a rule by name alone
# would leave it, must fail the proof.
[[fault]]
name = "used_spare_left_out"
build = '''perl -ni -e '$skip = 1 if /^ *sky130_fd_sc_hd__sdfrtp_1 spare_108_sdfrtp_1 /; print unless $skip; $skip = 0 if $skip && /\);\s*$/' build/eco/pnr/buea_crx.v'''
command = "make $(make -s settle-made) settle-equivalence-routed THREADS=1"
says = "FAIL  equivalence in build/eco/eq/routed: not proved"
needs = ["build/eco/pnr/buea_crx.v", "build/eco/placed.v"]

# The same spare flop left out breaks its chain in the scan flush.
[[fault]]
name = "used_spare_off_chain"
build = '''perl -ni -e '$skip = 1 if /^ *sky130_fd_sc_hd__sdfrtp_1 spare_108_sdfrtp_1 /; print unless $skip; $skip = 0 if $skip && /\);\s*$/' build/eco/pnr/buea_crx.v'''
command = "make $(make -s settle-made) scan-flush SCAN_FLUSH_NETLIST=build/eco/pnr/buea_crx.v SCAN_FLUSH_DIR=build/eco/scan_flush THREADS=1"
says = "FAIL"
needs = ["build/eco/pnr/buea_crx.v"]

# The placed ECO netlist with the working copy's mux inputs swapped no
# longer equals the patched RTL.
[[fault]]
name = "swapped_settle_mux"
build = '''perl -0pi -e 's/(spare_134_mux2_2 \(\.A0\()([^)]*)(\),\s*\.A1\()([^)]*)(\))/$1$4$3$2$5/' build/eco/placed.v'''
command = "make $(make -s settle-made) settle-equivalence-placed THREADS=1"
says = "FAIL  equivalence in build/eco/eq: not proved"
needs = ["build/eco/placed.v", "build/eco/synth/buea_crx.v"]

[[fault]]
name = "open_scan_enable"
build = "sed -i '0,/[.]SCE([^)]*)/s//.SCE()/' build/eco/pnr/buea_crx.v"
command = "make $(make -s settle-made) scan-flush SCAN_FLUSH_NETLIST=build/eco/pnr/buea_crx.v SCAN_FLUSH_DIR=build/eco/scan_flush THREADS=1"
says = "no match FAIL"
needs = ["build/eco/pnr/buea_crx.v"]

# A violation of the scratch session that touches a rerouted net stops
# the splice.
[[fault]]
name = "rerouted_net_violation"
build = "printf 'violation type: Metal Spacing\\n\\tsrcs: net:settle_adc_nor net:u_adc.blank_settle\\n\\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer met2\\n' >> build/eco/pnr/reports/scratch_drc.rpt"
command = "python3 eco/splice.py build/eco/pnr/9_patched.def build/eco/pnr/9_scratch.def build/eco/pnr/route_nets.txt build/eco/pnr/reports/scratch_drc.rpt build/eco/fault.def"
says = "splice: Metal Spacing of the rerouted wiring"
needs = ["build/eco/pnr/9_patched.def", "build/eco/pnr/9_scratch.def"]

[[fault]]
name = "antenna_left"
build = "sed -i 's/Found 0 net violations/Found 2 net violations/' build/eco/pnr/9_scratch.log"
command = "python3 eco/antennas.py build/eco/pnr/9_scratch.log build/eco/pnr/reports/scratch_antenna.rpt"
says = "antennas: FAIL 2 nets"

[[fault]]
name = "unreset_attenuator"
patch = "tests/faults/unreset_attenuator.patch"
command = "make settle-src && make reset-x FILE_LIST=build/eco/files.f RESET_X_DIR=build/eco/reset_x"
says = "adc_atten=xxxxx"

# BENCHES
# The main bench keeps to the ports, so that it also runs on the netlists. This
# one adds a check bound into every clock gate cell. A gated clock must stay
# still while its enable is low and scan_en is 0, which no port shows.
[[extra_bench]]
top = "buea_crx_tb"
files = ["build/eco/src/tb/buea_crx_tb_pkg.sv", "build/eco/src/tb/ring_host.sv", "build/eco/src/tb/range_sink.sv", "build/eco/src/tb/buea_crx_tb.sv", "build/eco/src/tb/clock_gate_check.sv"]
plusargs = ["+test=gain", "+test=resweep"]
