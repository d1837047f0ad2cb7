# CLOCKS
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SHIFT MODE
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the resets to the tester past their synchronisers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset released while it shifts, since a reset pulse
# would clear the chains. Resets are applied only between shift sequences.
set_case_analysis 1 [get_ports {rst_smp_n rst_fab_n rst_ring_n}]

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns slew limit in their Liberty
# that no cell can drive. They are held to this design limit instead, and are
# listed as such in the sign-off configuration.
set_max_transition 0.75 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

source /opt/signoff/sdc.tcl

# SAMPLE CLOCK PORTS AND CHAINS 0 TO 13 (clk_smp)
set smp_inputs [get_ports {adc_data[*] adc_ovr scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13]}]
set smp_outputs [get_ports {adc_atten[*] adc_blank scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13]}]
set smp_reference [at_mean_arrival clk_smp]
set_input_delay {*}$smp_reference -max 16.0 $smp_inputs
set_input_delay {*}$smp_reference -min 0.0 $smp_inputs
set_output_delay {*}$smp_reference -max 16.0 $smp_outputs
set_output_delay {*}$smp_reference -min 0.0 $smp_outputs

# RANGE OUTPUT AND CHAIN 14 (clk_fab)
set fab_inputs [get_ports {rng_ready scan_in[14]}]
set fab_outputs [get_ports {rng_data[*] rng_lane[*] rng_last rng_valid scan_out[14]}]
set fab_reference [at_mean_arrival clk_fab]
set_input_delay {*}$fab_reference -max 16.0 $fab_inputs
set_input_delay {*}$fab_reference -min 0.0 $fab_inputs
set_output_delay {*}$fab_reference -max 16.0 $fab_outputs
set_output_delay {*}$fab_reference -min 0.0 $fab_outputs

# REGISTER RING AND CHAIN 15 (clk_ring)
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid scan_in[15]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
set ring_reference [at_mean_arrival clk_ring]
set_input_delay {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 16.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports pps_in]

# The pulse per second keeps its functional bound of one sample period.
set_max_delay 9.765625 -ignore_clock_latency -from $async_inputs
# Hold does not apply to an input that has no clock.
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
# The three shift clocks come from separate tester pins with no fixed phase,
# and no chain crosses between them. The functional crossings keep the bound
# they have in functional mode, which also holds in shift.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# The FIFO's read pointer and the clk_fab reset state into clk_smp, bounded alike.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_smp]
# clk_smp and clk_fab have no fixed phase, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# clk_fab and clk_smp have no fixed phase, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_smp]

# The settings handshake and the clk_ring reset state into clk_smp, bounded alike.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
# Acknowledges, status words and the clk_smp reset state into clk_ring, bounded alike.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
# clk_ring and clk_smp have no fixed phase, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
# clk_smp and clk_ring have no fixed phase, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
