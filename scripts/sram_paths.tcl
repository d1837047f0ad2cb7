source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(SKEW_PLAN)

# Worst setup slack at ss into each scheduled SRAM's inputs and out of its
# capture registers, on the final database with the routed extraction. Moving
# a branch by d toward the mean adds d to the first and takes d from the
# second, since the launch and capture sides of these paths are on the
# branch alone.
define_corners ss_100C_1v60
foreach lef [concat $tech_lef $cell_lef $sram_lefs] { read_lef $lef }
foreach lib [concat $slow_lib $sram_libs] { read_liberty -corner ss_100C_1v60 $lib }
read_db $::env(ODB_IN)
set_thread_count $threads
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

proc worst_slack {args} {
  with_output_to_variable text { report_checks -path_delay max -digits 3 {*}$args }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { return "" }
  return $slack
}

set failures 0
puts [format "PATHS %-32s %10s %10s %10s" wrapper into_sram out_of_capture offset_ns]
dict for {wrapper entry} $skew_schedule {
  set macro "$wrapper.u_macro"
  set inputs [get_pins -quiet [lmap pattern {addr0* addr1* din0* csb0 csb1 web0 wmask0*} {string cat $macro / $pattern}]]
  set captures [get_pins -quiet "$wrapper.read_data*/CLK"]
  set into [worst_slack -to $inputs]
  set out [worst_slack -from $captures]
  if {$into eq "" || $out eq ""} {
    puts "FAIL  $wrapper: no path into the SRAM or out of its capture registers"
    incr failures
    continue
  }
  puts [format "PATHS %-32s %10.3f %10.3f %10.3f" $wrapper $into $out [dict get $entry plan ss_100C_1v60]]
}
exit [expr {$failures > 0}]
