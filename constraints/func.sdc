# CLOCKS
create_clock -name clk_smp -period 9.765625 [get_ports clk_smp]
create_clock -name clk_fab -period 16.0 [get_ports clk_fab]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.293 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.48 [get_clocks clk_fab]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# FUNCTIONAL MODE
# Scan shift is off and the reset synchronisers are in circuit.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronisers, which functional mode never does.
set_case_analysis 0 [get_ports test_mode]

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

# ADC FRONT END (clk_smp)
set adc_inputs [get_ports {adc_data[*] adc_ovr}]
set adc_outputs [get_ports {adc_atten[*] adc_blank}]
set smp_reference [at_mean_arrival clk_smp]
set_input_delay {*}$smp_reference -max 6.35 $adc_inputs
set_input_delay {*}$smp_reference -min 0.0 $adc_inputs
set_output_delay {*}$smp_reference -max 6.35 $adc_outputs
set_output_delay {*}$smp_reference -min 0.0 $adc_outputs

# RANGE OUTPUT (clk_fab)
set range_inputs [get_ports rng_ready]
set range_outputs [get_ports {rng_data[*] rng_lane[*] rng_last rng_valid}]
set fab_reference [at_mean_arrival clk_fab]
set_input_delay {*}$fab_reference -max 7.2 $range_inputs
set_input_delay {*}$fab_reference -min 0.0 $range_inputs
set_output_delay {*}$fab_reference -max 7.2 $range_outputs
set_output_delay {*}$fab_reference -min 0.0 $range_outputs

# REGISTER RING (clk_ring)
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set ring_reference [at_mean_arrival clk_ring]
set_input_delay {*}$ring_reference -max 20.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 20.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {pps_in rst_smp_n rst_fab_n rst_ring_n}]

# The pulse per second and the three resets have no clock and reach only
# synchronisers (the data pin of the first stage for pps_in, the clear pins of
# the reset synchronisers). One sample clock period bounds their wire and
# buffer delay, so that an edge reaches every stage within one cycle.
set_max_delay 9.765625 -ignore_clock_latency -from $async_inputs
# Hold does not apply to an input that has no clock.
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
# The output FIFO's Gray pointers, the words they qualify and its reset
# handshakes cross from clk_smp to clk_fab through two-stage synchronisers.
# One sample clock period bounds their skew, so that a pointer is never seen
# before the word it points at.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# The FIFO's read pointer and the clk_fab reset state cross back to clk_smp
# through two-stage synchronisers, bounded alike.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_smp]
# clk_smp and clk_fab are asynchronous, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_fab]
# clk_fab and clk_smp are asynchronous, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_smp]

# The ring's settings handshake holds its data until acknowledged, and its
# request and the clk_ring reset state reach clk_smp through two-stage
# synchronisers. One sample clock period bounds the data against its request.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
# Acknowledges, status words and the clk_smp reset state cross into clk_ring
# through two-stage synchronisers, bounded alike.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
# clk_ring and clk_smp are asynchronous, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
# clk_smp and clk_ring are asynchronous, so no hold relation exists from one to the other.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]

# SCAN PORTS
# Chains 0 to 13 run on clk_smp, 14 on clk_fab and 15 on clk_ring. Nothing
# samples them in functional mode, where they keep the shift rule of 40% of
# the chain's clock period, in and out.
set smp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set smp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$smp_reference -max 3.90625 $smp_scan_inputs
set_input_delay {*}$smp_reference -min 0.0 $smp_scan_inputs
set_output_delay {*}$smp_reference -max 3.90625 $smp_scan_outputs
set_output_delay {*}$smp_reference -min 0.0 $smp_scan_outputs

set_input_delay {*}$fab_reference -max 6.4 [get_ports {scan_in[14]}]
set_input_delay {*}$fab_reference -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$fab_reference -max 6.4 [get_ports {scan_out[14]}]
set_output_delay {*}$fab_reference -min 0.0 [get_ports {scan_out[14]}]

set_input_delay {*}$ring_reference -max 20.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max 20.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[15]}]
