kind = "block"
kit = "sky130hd"
cells = 180000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[timing]
max_delay_ns = 9.765625

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# FUNCTIONAL MODE PORT BUDGETS
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 6.35]
output_ns = [0.0, 6.35]

[[timing.port]]
name = ["rng_*"]
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SCAN SHIFT PORT BUDGETS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_max_block_cycles"
max = 512

[[goal]]
figure = "die_area_um2"
max = 7000000

# OUTLINE AT RTL FREEZE
# 55% utilization (standard-cell area over the core outside the macros and
# their halos) for the frozen netlist's mean 1.337 mm2 of cells on its final
# layouts, at 1.40:1, gives 744 rows and a die of 2871.23 x 2050.88 um,
# 5.889 mm2. The bounds admit one row either way.
[[goal]]
figure = "die_area_um2"
min = 5872000
max = 5905000

# The die is 1.40:1 wide.
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.38
max = 1.42
