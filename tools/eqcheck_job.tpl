input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBS@]
hints: ['in/stages']

# CLAIM
# Registers are matched freely, from any power-up state of the netlist.
mode: replace
golden_x: free
coarse_cells: true

# CLOCKS AND CONSTANTS
# With three clocks the pulse rule has to be off, so glitches and crossings
# are not judged here. Scan is held off.
clock: ['clk_smp', 'clk_fab', 'clk_ring']
control_rule: off
constants: {scan_en: 0, test_mode: 0}

# RESULTS AND BUDGET
report_json: report.json
log_file: eqcheck.log
threads: @THREADS@
budget_wall_s: @BUDGET@
