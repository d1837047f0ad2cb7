input_paths: ['in/placed.v', 'in/routed.v']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBS@]

# CLAIM
# Registers are paired by name and compared from the first frame. The clock
# tree copies each clock gate to the clusters it feeds, and a copy is paired
# with its original, which assumes that the copies power up alike.
registers: paired
cloned_gates: allow

# CLOCKS
# Scan is left free, so the chains are compared too. The pulse rule is off,
# as in the job against the RTL.
clock: ['clk_smp', 'clk_fab', 'clk_ring']
control_rule: off

# RESULTS AND BUDGET
report_json: report.json
log_file: eqcheck.log
threads: @THREADS@
budget_wall_s: @BUDGET@
