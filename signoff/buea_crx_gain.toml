include = "signoff/buea_crx.limits.toml"
name = "buea_crx-gain"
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
lef = "build/eco/pnr/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/eco/pnr/macro/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
from = ["u_fifo.words"]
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
# The ECO starts from the routed release 1.1 layout. Ports, pins and their
# order, the outline, the clock tree and every placed cell stay as they were,
# except the four new registers, which join the clock tree and the chains,
# and the cells of the old cones that the ECO swept.
[frozen]
start = "build/pnr/buea_crx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the GAIN.headroom ECO adds four registers, which join clock leaves of the release 1.1 tree, and removes the gates that only the replaced cones used; no other cell moves or changes"
except = [
  "u_cfg.gain_headroom*",
  "u_map.gain_headroom*",
# REMOVED CELLS (written by eco/frozen_except.py from the ECO layout's list)
  "_069136_",
  "_069137_",
  "_069138_",
  "_069139_",
  "_069140_",
  "_069141_",
  "_069142_",
  "_069143_",
  "_069144_",
  "_069145_",
  "_069146_",
  "_069147_",
  "_069148_",
  "_069149_",
  "_069150_",
  "_069183_",
  "_069184_",
  "_069185_",
  "_069186_",
  "_069187_",
  "_069188_",
  "_069189_",
  "_069190_",
  "_069191_",
  "_069371_",
  "_069372_",
  "_069373_",
  "_069374_",
  "_069375_",
  "_069376_",
  "_069377_",
  "_069378_",
  "_069379_",
  "_069380_",
  "_069381_",
  "_069382_",
  "_069383_",
  "_069384_",
  "_069385_",
  "_069386_",
  "_069387_",
  "_069388_",
  "_069389_",
  "_069390_",
  "_069391_",
  "_069392_",
  "_069393_",
  "_069394_",
  "_069395_",
  "_069396_",
  "_069397_",
  "_069398_",
  "_069399_",
  "_069400_",
  "_069401_",
  "_069402_",
  "_069403_",
  "_069404_",
  "_069405_",
  "_069406_",
  "_069407_",
  "_069408_",
  "_069409_",
  "_069410_",
  "_069411_",
  "_069412_",
  "_069413_",
  "_069414_",
  "_069415_",
  "_069416_",
  "_069417_",
  "_069418_",
  "_069419_",
  "_069420_",
  "_069421_",
  "_069422_",
  "_069423_",
  "_069424_",
  "_069425_",
  "_069426_",
  "_069427_",
  "_069428_",
  "_069429_",
  "_069430_",
  "_069526_",
  "_069831_",
  "_069832_",
  "_069833_",
  "_069834_",
  "_069835_",
  "_069836_",
  "_069837_",
  "_069838_",
  "_069839_",
  "_069840_",
  "_069841_",
  "_069842_",
  "_069843_",
  "_069844_",
  "_069845_",
  "_069846_",
  "_069847_",
  "_069848_",
  "_069849_",
  "_069850_",
  "_069851_",
  "_069852_",
  "_069968_",
  "_081330_",
  "_081331_",
  "_081332_",
  "_081333_",
  "_081334_",
  "_081335_",
  "_081336_",
  "_081337_",
  "_081338_",
  "_081339_",
  "_081340_",
  "_081341_",
  "_081342_",
  "_081343_",
  "_081344_",
  "_081345_",
  "_081346_",
  "_081347_",
  "_081348_",
  "_081349_",
  "_081350_",
  "_081351_",
  "_081352_",
  "_081353_",
  "_081354_",
  "_089306_",
  "_089307_",
  "_089308_",
  "_089309_",
  "_089310_",
  "_089311_",
  "_089312_",
  "_089313_",
  "_089314_",
  "_089315_",
  "_089316_",
  "_089317_",
  "_089318_",
  "_089319_",
  "_100077_",
  "_110206_",
  "_110207_",
  "_110208_",
  "_110209_",
  "_110210_",
  "_110211_",
  "_110212_",
  "_110213_",
  "_110214_",
  "_110215_",
  "_110216_",
  "_110217_",
  "_110218_",
  "_110219_",
  "_110220_",
  "_110221_",
  "_110222_",
  "_110223_",
  "_110224_",
  "_110225_",
  "_110226_",
  "_110227_",
  "_110228_",
  "_110229_",
  "_110230_",
  "_110231_",
  "_110232_",
  "_110233_",
  "_110234_",
  "_110235_",
  "_110236_",
  "_110237_",
  "_110238_",
  "_110239_",
  "_110240_",
  "_110242_",
  "_110602_",
  "_110624_",
  "_110766_",
  "_110767_",
  "_110768_",
  "_117465_",
  "_118198_",
  "_120520_",
  "_120521_",
  "_120522_",
  "_120523_",
  "_120524_",
  "_120525_",
  "_120526_",
  "_120527_",
  "_122120_",
  "_122121_",
  "_122122_",
  "_122123_",
  "_122124_",
  "_122125_",
  "_122126_",
  "_122127_",
  "_122128_",
  "_122129_",
  "_122130_",
  "_122131_",
  "_122132_",
  "_122133_",
  "_122134_",
  "_122135_",
  "_122136_",
  "_122137_",
  "_122138_",
  "_122139_",
  "_122140_",
  "_122141_",
  "_122142_",
  "_122143_",
  "_122144_",
  "_122145_",
  "_122146_",
  "_122147_",
  "_122742_",
  "_122777_",
  "_122778_",
  "_122779_",
  "_122780_",
  "_122781_",
  "_122782_",
  "_122783_",
  "_122784_",
  "_122785_",
  "_122786_",
  "_122787_",
  "_122788_",
  "_122789_",
  "_125289_",
  "_125298_",
  "_125300_",
  "_125607_",
  "_125896_",
  "_126002_",
  "_127389_",
  "_127390_",
  "_127391_",
  "_127392_",
  "_127393_",
  "_127394_",
  "_127406_",
  "_127407_",
  "_127408_",
  "_127409_",
  "_127419_",
  "_128025_",
  "_128026_",
  "_132926_",
  "_132927_",
  "_132928_",
  "_132929_",
  "load_slew16126",
  "load_slew16127",
  "load_slew16128",
  "load_slew16133",
  "load_slew16387",
  "load_slew16411",
  "rebuffer12466",
  "rebuffer12501",
  "rebuffer12688",
  "rebuffer12698",
  "rebuffer12871",
  "rebuffer12872",
  "rebuffer15092",
  "rebuffer1766",
  "rebuffer1827",
  "rebuffer1829",
  "rebuffer6697",
  "rebuffer7112",
  "rebuffer7113",
  "rebuffer8431",
  "rebuffer9341",
  "rebuffer9342",
# END OF REMOVED CELLS
]

# ECO GOALS
# Bounds estimated from the cones that eco/registers.py counts (ECO note,
# section Estimates): 484 copied gates and 4 registers, 265 frozen gates
# that only the replaced cones use, and the nets of both.
[[goal]]
figure = "cells_added"
min = 488
max = 610

[[goal]]
figure = "cells_removed"
min = 265
max = 400

[[goal]]
figure = "cells_moved"
max = 0

# The first estimate of rerouted nets, 600 to 1000, left out the nets of the
# removed cells and the nets that the router moves beside the changes; the
# first whole run read 1413 (ECO note, section Estimates).
[[goal]]
figure = "nets_rerouted"
min = 1000
max = 1600

# FAULTS
# One fault for each own check that runs on the ECO layout, and one for the
# proof of the copied cones. The build is over 3 GB, so every large built
# file that a check reads is listed under needs. Commands that take a thread
# count are given one, because the faults run four at a time.
[[fault]]
name = "flipped_delay_memory"
build = "sed -i '/[.]u_line[.]u_macro sky130_sram/s/) FS ;$/) N ;/' build/eco/pnr/buea_crx.def"
command = "python3 scripts/check_floorplan.py --stage final build/eco/pnr/buea_crx.def"
says = "FAIL macro orientation"
needs = ["build/eco/pnr/buea_crx.def"]

[[fault]]
name = "swapped_adc_bits"
build = '''perl -0pi -e 's/(- adc_data\[3\] \+ NET.*?FIXED \( )(\d+ \d+)(.*?- adc_data\[4\] \+ NET.*?FIXED \( )(\d+ \d+)/$1$4$3$2/s' build/eco/pnr/buea_crx.def'''
command = "python3 scripts/check_floorplan.py --stage final build/eco/pnr/buea_crx.def"
says = "FAIL pin order: W edge"
needs = ["build/eco/pnr/buea_crx.def"]

[[fault]]
name = "upsized_nand"
build = "sed -i 's/ sky130_fd_sc_hd__nand2_1 / sky130_fd_sc_hd__nand2_8 /' build/eco/pnr/buea_crx.def"
command = "python3 scripts/check_floorplan.py --stage final build/eco/pnr/buea_crx.def"
says = "FAIL utilization"
needs = ["build/eco/pnr/buea_crx.def"]

[[fault]]
name = "late_coefficient_clock"
build = "make fault-sram-clock-delay FINAL_ODB=build/eco/pnr/9_gain.odb THREADS=1"
command = "make -o build/eco/pnr/9_gain.odb check-clocks FINAL_ODB=build/eco/pnr/9_gain.odb CLOCKS_DIR=build/eco/clocks VIEW_CORNERS=ff_n40C_1v95 THREADS=1"
says = "FAIL  ff_n40C_1v95  u_chan.u_mac.u_coef clk0"
needs = ["build/eco/pnr/9_gain.odb"]

[[fault]]
name = "renamed_hold_buffers"
build = "sed -i 's/^    - hold/    - hold_buffer_/' build/eco/pnr/buea_crx.def"
command = "make -o build/eco/pnr/buea_crx.def check-hold FINAL_DEF=build/eco/pnr/buea_crx.def HOLD_LOGS='build/pnr/5_cts.log build/pnr/8_eco.log build/eco/pnr/9_gain.log'"
says = "FAIL  hold buffers by name 0,"
needs = ["build/eco/pnr/buea_crx.def"]

[[fault]]
name = "upsized_hold_buffers"
build = "sed -i -E 's/^(    - hold[0-9]+) sky130_fd_sc_hd__[a-z0-9_]+ /\\1 sky130_fd_sc_hd__buf_8 /' build/eco/pnr/buea_crx.def"
command = "make -o build/eco/pnr/buea_crx.def check-hold FINAL_DEF=build/eco/pnr/buea_crx.def HOLD_LOGS='build/pnr/5_cts.log build/pnr/8_eco.log build/eco/pnr/9_gain.log'"
says = "FAIL  hold-buffer share"
needs = ["build/eco/pnr/buea_crx.def"]

# A gate of a copied cone with another function leaves a register whose data
# differs between the routed ECO netlist and the one that the proof against
# the patched RTL covers.
[[fault]]
name = "broken_copied_cone"
build = "sed -i '0,/^ *sky130_fd_sc_hd__nand2_1 eco_/s/sky130_fd_sc_hd__nand2_1 eco_/sky130_fd_sc_hd__nor2_1 eco_/' build/eco/pnr/buea_crx.v"
command = "make -o build/eco/pnr/buea_crx.v -o build/eco/placed.v gain-equivalence-routed THREADS=1"
says = "FAIL  equivalence in build/eco/eq/routed: not proved"
needs = ["build/eco/pnr/buea_crx.v", "build/eco/placed.v"]

[[fault]]
name = "open_scan_enable"
build = "sed -i '0,/[.]SCE([^)]*)/s//.SCE()/' build/eco/pnr/buea_crx.v"
command = "make -o build/eco/pnr/buea_crx.v scan-flush SCAN_FLUSH_NETLIST=build/eco/pnr/buea_crx.v SCAN_FLUSH_DIR=build/eco/scan_flush THREADS=1"
says = "no match FAIL"
needs = ["build/eco/pnr/buea_crx.v"]

# A step budget far too small for the register sweep leaves points
# undecided, and the register list must then fail rather than come out short.
[[fault]]
name = "starved_register_sweep"
build = "echo 'budget_steps: 1000' >> tools/eqcheck_sweep.tpl"
command = "make gain-register-changes-again THREADS=1"
says = "points not decided"
needs = ["build/eco/changes/frozen_placeholders.v", "build/eco/synth/buea_crx.v"]

# Three flops taken out of chain 0 of the start database leave the clk_smp
# chains two flops apart after the ECO's registers join, and the plan must
# stop.
[[fault]]
name = "unbalanced_start_chain"
build = "make fault-unbalanced-chain FINAL_ODB=build/pnr/8_eco.odb THREADS=1"
command = "make gain-plan-again THREADS=1"
says = "plan: the clk_smp chains would differ by 2 flops"
needs = ["build/pnr/8_eco.odb", "build/eco/cones/cones.tcl"]

[[fault]]
name = "unreset_attenuator"
patch = "tests/faults/unreset_attenuator.patch"
command = "make gain-src && make reset-x FILE_LIST=build/eco/files.f RESET_X_DIR=build/eco/reset_x"
says = "adc_atten=xxxxx"

# BENCHES
# The main bench keeps to the ports, so that it also runs on the netlists. This
# one adds a check bound into every clock gate cell. A gated clock must stay
# still while its enable is low and scan_en is 0, which no port shows.
[[extra_bench]]
top = "buea_crx_tb"
files = ["build/eco/src/tb/buea_crx_tb_pkg.sv", "build/eco/src/tb/ring_host.sv", "build/eco/src/tb/range_sink.sv", "build/eco/src/tb/buea_crx_tb.sv", "build/eco/src/tb/clock_gate_check.sv"]
plusargs = ["+test=gain", "+test=resweep"]
