include = "signoff/buea_crx6sp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/buea_crx.v"
def = "build/pnr/buea_crx.def"
gds = "build/pnr/buea_crx.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Release 2.1 gates the clocks of registers that hold their value most of the
# time. Release 2.0 drew 288.8 mW on the workload at tt.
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

# FAULTS
# One fault for each own check. The build is over 3 GB, so every large
# built file that a check reads is listed under needs. Commands that take a
# thread count are given one, because the faults run four at a time.
[[fault]]
name = "flipped_delay_memory"
build = "sed -i '/[.]u_line[.]u_macro sky130_sram/s/) E ;$/) FE ;/' build/pnr/4_place.def"
command = "make -o build/pnr/4_place.odb check-floorplan"
says = "FAIL macro orientation"
needs = ["build/pnr/4_place.def"]

# Two neighbouring ADC bits with their places swapped keep every other
# floorplan figure, so only the pin order sees them.
[[fault]]
name = "swapped_adc_bits"
build = '''perl -0pi -e 's/(- adc_data\[3\] \+ NET.*?FIXED \( )(\d+ \d+)(.*?- adc_data\[4\] \+ NET.*?FIXED \( )(\d+ \d+)/$1$4$3$2/s' build/pnr/4_place.def'''
command = "make -o build/pnr/4_place.odb check-floorplan"
says = "FAIL pin order: W edge"
needs = ["build/pnr/4_place.def"]

# The clusters of the west strip, where the lanes stand, are taken out of
# the placed DEF, so the lanes' cells lie far from any spare.
[[fault]]
name = "lanes_without_spares"
build = '''perl -0pi -e 'while (/^    - (spare_\d+)_\S+ \S+ \+ FIXED \( (\d+) /mg) { $c{$1} = 1 if $2 < 500000 } s/^    - (spare_\d+)_\S+ \S+ \+ FIXED .*\n/$c{$1} ? "" : $&/mge; s/^    - (spare_\d+)_(lo|hi) .*?;\n/$c{$1} ? "" : $&/smge' build/pnr/4_place.def'''
command = "make -o build/pnr/4_place.odb check-floorplan"
says = "FAIL spare regions: lane"
needs = ["build/pnr/4_place.def"]

[[fault]]
name = "upsized_nand"
build = "sed -i 's/ sky130_fd_sc_hd__nand2_1 / sky130_fd_sc_hd__nand2_8 /' build/pnr/buea_crx.def"
command = "python3 scripts/check_floorplan.py --stage final build/pnr/buea_crx.def"
says = "FAIL utilization"
needs = ["build/pnr/buea_crx.def"]

# The clock check runs at ff_n40C_1v95 alone, which keeps the fault to one
# session. A delay in front of one SRAM clock pin moves that pin off its plan
# at every corner.
[[fault]]
name = "late_coefficient_clock"
build = "make fault-sram-clock-delay THREADS=1"
command = "make -o build/pnr/8_eco.odb check-clocks VIEW_CORNERS=ff_n40C_1v95 THREADS=1"
says = "FAIL  ff_n40C_1v95  u_chan.u_mac.u_coef clk0"
needs = ["build/pnr/8_eco.odb"]

# Renamed hold buffers would read as a share of 0%, which only the count
# from the repair logs exposes.
[[fault]]
name = "renamed_hold_buffers"
build = "sed -i 's/^    - hold/    - hold_buffer_/' build/pnr/buea_crx.def"
command = "make -o build/pnr/buea_crx.def check-hold"
says = "FAIL  hold buffers by name 0,"
needs = ["build/pnr/buea_crx.def"]

# Hold repair that inserts far more buffers than it should, with the repair
# log counting every one, leaves names and count consistent, so only the
# share sees it. Release 2.1 has about 0.3% of hold buffers, which even the
# largest buffer of the kit cannot lift past 2%: the fault turns every
# buf_2, buf_4 and buf_6 (about 5,200 cells, 30,000 um2) into a hold buffer
# and logs them as inserted by hold repair.
[[fault]]
name = "hold_buffers_beyond_share"
build = '''n=$(grep -cP '^    - (?!hold\d+ )\S+ sky130_fd_sc_hd__buf_[246] ' build/pnr/buea_crx.def) && perl -pi -e 's/^    - (?!hold\d+ )\S+ (sky130_fd_sc_hd__buf_[246] )/"    - hold" . (900000 + $i++) . " $1"/e' build/pnr/buea_crx.def && echo "Inserted $n hold buffers by the fault." >> build/pnr/8_eco.log'''
command = "make -o build/pnr/buea_crx.def check-hold"
says = "FAIL  hold-buffer share"
needs = ["build/pnr/buea_crx.def", "build/pnr/5_cts.log", "build/pnr/8_eco.log"]

# The routed netlist is proved against the placed one, which the command
# writes from the placed database first. A swapped gate leaves a register
# whose data differs.
[[fault]]
name = "swapped_routed_gate"
build = "sed -i '0,/ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nor2_1 /' build/pnr/buea_crx.v"
command = "make -o build/pnr/4_place.odb -o build/pnr/buea_crx.v equivalence-routed THREADS=1"
says = "FAIL  equivalence in build/eq/routed: not proved"
needs = ["build/pnr/buea_crx.v", "build/pnr/4_place.odb"]

# The chains still trace through SCD, so only the simulation sees the open
# scan enable.
[[fault]]
name = "open_scan_enable"
build = "sed -i '0,/[.]SCE([^)]*)/s//.SCE()/' build/pnr/buea_crx.v"
command = "make -o build/pnr/buea_crx.v scan-flush SCAN_FLUSH_NETLIST=build/pnr/buea_crx.v THREADS=1"
says = "no match FAIL"
needs = ["build/pnr/buea_crx.v"]

[[fault]]
name = "unreset_attenuator"
patch = "tests/faults/unreset_attenuator.patch"
command = "make reset-x"
says = "adc_atten=xxxxx"

# BENCHES
# The main bench keeps to the ports, so that it also runs on the netlists. This
# one adds a check bound into every clock gate cell. A gated clock must stay
# still while its enable is low and scan_en is 0, which no port shows.
[[extra_bench]]
top = "buea_crx_tb"
files = ["tb/buea_crx_tb_pkg.sv", "tb/ring_host.sv", "tb/range_sink.sv", "tb/buea_crx_tb.sv", "tb/clock_gate_check.sv"]
plusargs = ["+test=gain", "+test=resweep"]
