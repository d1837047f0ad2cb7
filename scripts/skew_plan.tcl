# PLANNED OFFSETS
# Arrival at a scheduled pin minus the mean arrival of the clk_smp registers
# outside the schedule, in ns. Negative is early.
set sram_early {
  ss_100C_1v60 -1.00
  tt_025C_1v80 -0.58
  ff_n40C_1v95 -0.41
}

# SCHEDULED PINS
# Each SRAM wrapper: the macro's clocked pins, and its capture registers, the
# flops named <wrapper>.read_data*.
set skew_schedule [dict create]
foreach {wrapper macro_pins} {
  u_range.g_buffer[0].u_buffer     {clk0}
  u_range.g_buffer[1].u_buffer     {clk0}
  u_range.g_buffer[2].u_buffer     {clk0}
  u_range.g_buffer[3].u_buffer     {clk0}
  u_chan.u_mac.g_line[0].u_line    {clk0}
  u_chan.u_mac.g_line[1].u_line    {clk0}
  u_chan.u_mac.u_coef              {clk0}
  u_exc.u_power                    {clk0 clk1}
} {
  dict set skew_schedule $wrapper [dict create macro_pins $macro_pins plan $sram_early]
}
