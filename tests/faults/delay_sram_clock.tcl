source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_views
read_db $::env(ODB_IN)

# DELAY CELL ON ONE SRAM CLOCK
# The cell stands 10 um west of the coefficient memory's clk0 pin. Insertion
# takes the wires off the clock leaf that fed the pin, and neither net is
# routed again, because the cell is not on a legal site. Extraction then
# gives both nets pin loads alone, and the pin is late by about the cell's
# delay, which is more than twice the 150 ps that the plan allows.
set block [ord::get_db_block]
set macro [$block findInst u_chan.u_mac.u_coef.u_macro]
if {$macro eq "NULL"} { error "delay_sram_clock: no u_chan.u_mac.u_coef.u_macro" }
set units [$block getDbUnitsPerMicron]
set pin_box [[$macro findITerm clk0] getBBox]
set x [expr {([$pin_box xMin] - 10 * $units) / double($units)}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]

set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins u_chan.u_mac.u_coef.u_macro/clk0] \
  -location [list $x $y] -buffer_name fault_delay -net_name fault_clk0]
puts "delay_sram_clock: [get_full_name $delay] drives u_chan.u_mac.u_coef.u_macro/clk0"

write_db $::env(ODB_OUT)
