source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]                ;# shift paths stay timed, as at the clock tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc stage_time {label start} {
  puts [format "route: %-28s %6.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc corner_slacks {label} {
  foreach corner [dict keys $::corners] {
    foreach side {max min} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $side -digits 3 }
      set slacks [lmap {all value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set value}]
      if {[llength $slacks] == 0} { error "route: no $side path at $corner" }
      set slack [tcl::mathfunc::min {*}$slacks]
      puts [format "route: %-12s %-14s worst %s slack %s ns" $label $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}

# GLOBAL ROUTE
# met1 loses most to the cells' own pins and met2 to the pin escapes. At
# 0.45 on met1 the route overflowed around the power SRAM.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set start [clock milliseconds]
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
stage_time "global route" $start

estimate_parasitics -global_routing
corner_slacks "global route"

# ANTENNAS
set start [clock milliseconds]
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas
detailed_placement
check_placement
stage_time "antenna repair" $start

# DETAILED ROUTE
set start [clock milliseconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
stage_time "detailed route" $start
check_antennas

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

write_db $::env(ODB_OUT)
write_def $build_dir/buea_crx.def
file delete $build_dir/eco_rewrote
write_verilog $build_dir/buea_crx.v

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_wns -digits 3
report_tns -digits 3
corner_slacks "routed"
report_clock_skew > $reports/route_skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
