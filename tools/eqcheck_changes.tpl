input_paths: ['in/frozen.v', 'in/patched.v']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBS@]

# CLAIM
# Registers are paired by name and compared from the first frame. Each
# difference that this comparison proves must be on the sweep's list.
registers: paired
max_reported_differences: 100000

# CLOCKS
clock: ['clk_smp', 'clk_fab', 'clk_ring']
control_rule: off

# RESULTS AND BUDGET
report_json: report.json
log_file: eqcheck.log
threads: @THREADS@
budget_wall_s: @BUDGET@
