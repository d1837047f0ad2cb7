source [file join [file dirname [info script]] .. flow settings.tcl]

# The clk_smp path to the latest register at one corner, stage by stage, with
# the routed extraction and with the flow's placement estimate side by side.
set corner $::env(CORNER)
set rules_by_corner {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
define_corners $corner
foreach lef [concat $tech_lef $cell_lef $sram_lefs] { read_lef $lef }
foreach lib [concat $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_libs] { read_liberty -corner $corner $lib }
read_db $::env(ODB_IN)
set_thread_count $threads
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late rising arrival at a pin, empty where clk_smp does not reach it.
# After an odd number of inverters the rising clock edge arrives falling.
proc late {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(clk_smp \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} { return {} }
  if {[string is double -strict $rise_late]} { return $rise_late }
  if {[string is double -strict $fall_late]} { return $fall_late }
  return {}
}

# Half the perimeter of a net's pins, in um.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span / double($::dbu)}]
}

# Walk from a register's clock pin back to the port through the drivers.
proc clock_path {iterm} {
  set path {}
  while {1} {
    set net [$iterm getNet]
    lappend path $iterm
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { break }
    lappend path $driver
    set inst [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      if {[$inst findITerm $pin] ne "NULL"} { set input [$inst findITerm $pin] ; break }
    }
    if {$input eq ""} { break }
    set iterm $input
  }
  return [lreverse $path]
}

proc pin_of {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }

# LATEST REGISTER
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_by_corner $corner].calibre
if {[info exists ::env(PLACED)]} {
  set rules none
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $rules
}
set latest 0.0
set latest_pin ""
foreach pin [all_registers -rise_clock clk_smp -edge_triggered -clock_pins] {
  set value [late $pin]
  if {$value ne "" && $value > $latest} {
    set latest $value
    set latest_pin $pin
  }
}
if {$latest_pin eq ""} { error "clock_levels: no clk_smp register" }
set name [get_full_name $latest_pin]
regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
set path [clock_path [[$block findInst $inst_name] findITerm $pin_name]]

set extracted {}
foreach iterm $path { lappend extracted [late [pin_of $iterm]] }

# FLOW ESTIMATE
estimate_parasitics -placement
set estimated {}
foreach iterm $path { lappend estimated [late [pin_of $iterm]] }

puts [format "LEVELS %s latest register %s at %.3f ns (extraction %s)" $corner $name $latest [file tail $rules]]
puts [format "LEVELS %-4s %-44s %-30s %6s %7s %8s %8s %8s" stage pin master fanout span_um routed estimate stage_ns]
set stage 0
set previous 0.0
foreach iterm $path routed $extracted estimate $estimated {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    set net [$iterm getNet]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    set span [format %.0f [net_span $net]]
  } else {
    set fanout ""
    set span ""
    incr stage
  }
  set step [expr {$routed eq "" ? "" : [format %.3f [expr {$routed - $previous}]]}]
  if {$routed ne ""} { set previous $routed }
  puts [format "LEVELS %-4s %-44s %-30s %6s %7s %8s %8s %8s" $stage "[$inst getName]/[[$iterm getMTerm] getName]" \
    [[$inst getMaster] getName] $fanout $span $routed $estimate $step]
}
