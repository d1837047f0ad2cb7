input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBS@]
hints: ['in/stages']

# CLAIM
# Registers are paired by name and compared from the first frame. The job
# against release 2.0 adds clock_gates: as_enables, so that each kit clock
# gate stands for the enable of the flops behind it, and a gated flop meets
# an enable flop of release 2.0 on the ungated clock.
registers: paired
coarse_cells: true

# CLOCKS AND CONSTANTS
clock: ['clk_smp', 'clk_fab', 'clk_ring']
control_rule: off
constants: {scan_en: 0, test_mode: 0}

# RESULTS AND BUDGET
report_json: report.json
log_file: eqcheck.log
threads: @THREADS@
budget_wall_s: @BUDGET@
