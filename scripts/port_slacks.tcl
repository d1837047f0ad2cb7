source [file join [file dirname [info script]] .. flow settings.tcl]

# Worst setup and hold slack at ss of each port group, in the mode of the SDC
# given, on a database with its extraction. Also the latest ADC output
# arrival after the edge at the clk_smp pin.
define_corners ss_100C_1v60
foreach lef [concat $tech_lef $cell_lef $sram_lefs] { read_lef $lef }
foreach lib [concat $slow_lib $sram_libs] { read_liberty -corner ss_100C_1v60 $lib }
read_db $::env(ODB_IN)
set_thread_count $threads
read_spef -corner ss_100C_1v60 $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

set groups {
  adc_out  {adc_atten* adc_blank}
  adc_in   {adc_data* adc_ovr}
  rng_out  {rng_data* rng_lane* rng_last rng_valid}
  rng_in   {rng_ready}
  ring_out {ring_out_data* ring_out_valid}
  ring_in  {ring_in_data* ring_in_valid}
  scan_out {scan_out*}
  scan_in  {scan_in*}
}

set failures 0
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set side [expr {[get_property [lindex $ports 0] direction] eq "output" ? "-to" : "-from"}]
  foreach delay {max min} {
    with_output_to_variable text { report_checks -path_delay $delay $side $ports -digits 3 }
    if {![regexp {Endpoint: (\S+)} $text -> endpoint] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      puts "FAIL  $group $delay: no path"
      incr failures
      continue
    }
    puts [format "PORT  %-9s %s %8.3f ns  %s" $group $delay $slack $endpoint]
  }
}

with_output_to_variable text { report_checks -path_delay max -to [get_ports {adc_atten* adc_blank}] -digits 3 }
if {[regexp {Endpoint: (\S+)} $text -> endpoint] && [regexp {([0-9.]+)\s+data arrival time} $text -> arrival]} {
  puts [format "ARRIVAL  ADC output at ss %.3f ns after the pin edge  %s" $arrival $endpoint]
} else {
  puts "FAIL  no ADC output path"
  incr failures
}
exit [expr {$failures > 0}]
