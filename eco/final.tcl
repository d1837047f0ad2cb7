source [file join [file dirname [info script]] .. flow settings.tcl]

# FINAL DATABASE
# The spliced DEF is the layout. The database and netlist that the checks
# read are made from it.
read_corner_views
read_def $::env(DEF_IN)
set block [ord::get_db_block]
write_db $::env(ODB_OUT)
write_verilog $::env(NETLIST_OUT)

# TIMING
# Both modes at both corners, extracted with the kit's max rules at the
# slow corner and min rules at the fast one, as the sign-off extracts them.
set_thread_count $threads
source $platform_dir/setRC.tcl
set rules_by_corner {ss_100C_1v60 max ff_n40C_1v95 min}
foreach corner [dict keys $corners] {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_by_corner $corner].calibre
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/final_$corner.spef
}
foreach corner [dict keys $corners] { read_spef -corner $corner $build_dir/final_$corner.spef }

foreach mode {func shift} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  read_sdc $sdc
  if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
  foreach corner [dict keys $corners] {
    foreach side {max min} {
      with_output_to_variable text { report_checks -scenes $corner -path_delay $side -digits 3 }
      set slacks [lmap {all value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set value}]
      if {[llength $slacks] == 0} { error "eco: no $side path at $corner in $mode" }
      puts [format "eco: %-5s %-14s worst %-5s slack %7.3f ns" $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$slacks]]
    }
  }
  report_checks -path_delay max -through [get_nets {u_map.gain_settle u_cfg.gain_settle u_adc.blank_settle}] \
    -digits 3 > $build_dir/reports/final_${mode}_new_setup.rpt
  report_checks -path_delay min -through [get_nets {u_map.gain_settle u_cfg.gain_settle u_adc.blank_settle}] \
    -digits 3 > $build_dir/reports/final_${mode}_new_hold.rpt
}
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
puts "eco: slew and capacitance: [expr {[string trim $text] eq "" ? "no violation" : "violations in reports/final_electrical.rpt"}]"
set handle [open $build_dir/reports/final_electrical.rpt w]
puts $handle $text
close $handle
