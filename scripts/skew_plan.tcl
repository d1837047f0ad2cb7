# PLANNED OFFSETS
# Arrival at a scheduled pin minus the mean arrival of the clk_smp registers
# outside the schedule, in ns. Negative is early. Release 2.2 plans every
# memory at the mean: the noise-floor path from the power memory keeps
# +0.55 ns at ss without release 2.0's -1.0 ns (doc/skew_schedule.rst).
set sram_level {
  ss_100C_1v60 0.00
  tt_025C_1v80 0.00
  ff_n40C_1v95 0.00
}

# SCHEDULED PINS
# Each SRAM wrapper: the macro's clocked pins, its capture registers (the
# flops named <wrapper>.read_data*) and its plan. Every memory keeps its pins
# and capture registers on a branch of its own.
set skew_schedule [dict create]
foreach {wrapper macro_pins plan} {
  u_range.g_buffer[0].u_buffer     {clk0}      level
  u_range.g_buffer[1].u_buffer     {clk0}      level
  u_range.g_buffer[2].u_buffer     {clk0}      level
  u_range.g_buffer[3].u_buffer     {clk0}      level
  u_range.g_buffer[4].u_buffer     {clk0}      level
  u_range.g_buffer[5].u_buffer     {clk0}      level
  u_chan.u_mac.g_line[0].u_line    {clk0}      level
  u_chan.u_mac.g_line[1].u_line    {clk0}      level
  u_chan.u_mac.g_line[2].u_line    {clk0}      level
  u_chan.u_mac.u_coef              {clk0}      level
  u_exc.u_power                    {clk0 clk1} level
} {
  dict set skew_schedule $wrapper [dict create macro_pins $macro_pins plan [set sram_$plan]]
}
