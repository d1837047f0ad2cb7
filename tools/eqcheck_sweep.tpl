input_paths: ['in/frozen.v', 'in/patched.v']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBS@]

# CLAIM
# Registers are paired by name and compared from the first frame.
registers: paired
max_reported_differences: 100000

# SEARCH
# One sweep that decides every compare point and names those that differ.
# The default search ends at the first differences it finds, and how many it
# has found by then varies from run to run.
search: points

# CLOCKS
clock: ['clk_smp', 'clk_fab', 'clk_ring']
control_rule: off

# RESULTS AND BUDGET
report_json: report.json
log_file: eqcheck.log
threads: @THREADS@
budget_wall_s: @BUDGET@
