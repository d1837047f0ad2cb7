source [file join [file dirname [info script]] .. flow settings.tcl]

# Paths of the ECO layout for its run record: the five worst setup paths at
# the slow corner and hold paths at the fast one, and the gain loop's paths,
# each corner in a session of its own with the flow's extraction.
set corner $::env(CORNER)
set rules_by_corner {ss_100C_1v60 max ff_n40C_1v95 min}
define_corners $corner
foreach lef [concat $tech_lef $cell_lef $sram_lefs] { read_lef $lef }
foreach lib [concat $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_libs] { read_liberty -corner $corner $lib }
read_db $::env(ODB_IN)
set_thread_count $threads
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_by_corner $corner].calibre
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set side [expr {$corner eq "ss_100C_1v60" ? "max" : "min"}]
puts "PATHS worst five, $side, $corner"
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 3

puts "PATHS gain loop, $side, $corner"
foreach {from to} {
  u_adc.ovr_port* u_adc.atten_state*
  u_adc.data_port* u_adc.quiet_count*
  u_adc.data_port* u_adc.atten_state*
  u_cfg.gain_headroom* u_adc.quiet_count*
  u_cfg.gain_headroom* u_adc.atten_changed*
  u_adc.atten_state* u_adc.adc_atten*
} {
  with_output_to_variable text {
    report_checks -path_delay $side -from [get_cells $from] -to [get_cells $to] -format end -digits 3
  }
  if {![regexp {\n(\S+/\S+)\s.*?\s(-?[0-9.]+)\s\((MET|VIOLATED)\)} $text -> endpoint slack]} {
    error "paths: no path from $from to $to"
  }
  puts [format "PATH  %-24s -> %-26s %8s ns at %s" $from $to $slack $endpoint]
}
