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

# BENCHES
# The main bench keeps to the ports, so that it also runs on the netlists. This
# one adds a check bound into every clock gate cell. A gated clock must stay
# still while its enable is low and scan_en is 0, which no port shows.
[[extra_bench]]
top = "buea_crx_tb"
files = ["build/eco/src/tb/buea_crx_tb_pkg.sv", "build/eco/src/tb/ring_host.sv", "build/eco/src/tb/range_sink.sv", "build/eco/src/tb/buea_crx_tb.sv", "build/eco/src/tb/clock_gate_check.sv"]
plusargs = ["+test=gain", "+test=resweep"]
