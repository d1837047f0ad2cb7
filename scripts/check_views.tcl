source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set part $::env(VIEW_PART)
set views $::env(VIEWS_DIR)
set folder $::env(CHECK_DIR)
set failures 0

proc verdict {ok label value detail} {
  if {!$ok} { incr ::failures }
  puts [format "%s  %-13s %-44s %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $::corner $label $value $detail]
}

proc note {text} { puts [format "INFO  %-13s %s" $::corner $text] }

proc finish {} {
  puts [format "%s  %-13s %s %d failed" [expr {$::failures ? "FAIL" : "PASS"}] $::corner $::part $::failures]
  exit [expr {$::failures > 0}]
}

proc first_names {names} {
  set text [join [lrange $names 0 3] ", "]
  if {[llength $names] > 4} { append text " and [expr {[llength $names] - 4}] more" }
  return $text
}

# Per clock {rise_min rise_max fall_min fall_max} of a report_arrival or
# report_required of one pin, rising clock edges only.
proc clock_times {command pin} {
  with_output_to_variable text { $command -digits 4 $pin }
  set times [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_min rise_max fall_min fall_max]} {
      dict set times $clock [list $rise_min $rise_max $fall_min $fall_max]
    }
  }
  return $times
}

proc is_number {text} { return [string is double -strict $text] }

proc numbers {values} {
  set found {}
  foreach value $values {
    if {[is_number $value]} { lappend found $value }
  }
  return $found
}

# Latest required time of a pin: the earlier of its rise and fall.
proc latest_required {times} {
  set values [numbers [list [lindex $times 1] [lindex $times 3]]]
  if {$values eq ""} { return "" }
  return [tcl::mathfunc::min {*}$values]
}

proc latest_arrival {times} {
  set values [numbers [list [lindex $times 1] [lindex $times 3]]]
  if {$values eq ""} { return "" }
  return [tcl::mathfunc::max {*}$values]
}

define_corners $corner
set_thread_count $threads

if {$part eq "netlist"} {
  # NETLIST AND CELLS
  foreach lef [concat $tech_lef $cell_lef $sram_lefs] { read_lef $lef }
  foreach lib [concat $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_libs] { read_liberty -corner $corner $lib }
  read_verilog $views/buea_crx.v
  if {[catch {link_design buea_crx} message]} {
    verdict 0 "netlist links to the LEFs and Libertys" "no" $message
    finish
  }
  set block [ord::get_db_block]

  set masters [dict create]
  foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
  set physical {}
  set missing {}
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {[get_lib_cells -quiet */$name] ne ""} { continue }
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]} }]
    if {$signals eq ""} {
      lappend physical $name
    } else {
      lappend missing "$name ($count)"
    }
  }
  note "[dict size $masters] masters; without a Liberty cell, as they have no signal pin: [join $physical {, }]"
  verdict [expr {$missing eq ""}] "instance masters in the Libertys" "[llength $missing] missing" [first_names $missing]

  # PARASITICS
  # The annotation count also lists drivers whose pin has no net, or whose
  # net has no load, and which therefore have no wire. Each driver it lists
  # is judged by its net, and a net with loads and no wire capacitance fails.
  if {[catch {read_spef $views/buea_crx_$corner.spef} message]} {
    verdict 0 "SPEF read" "no" $message
    finish
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set section ""
  set counted [dict create unannotated -1 partial -1]
  set unannotated {}
  set partial {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counted unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counted partial $count
    } elseif {[string trim $line] ne "" && $section ne ""} {
      lappend $section [string trim $line]
    }
  }
  if {[dict get $counted unannotated] < 0 || [dict get $counted partial] < 0} {
    verdict 0 "parasitic annotation" "unread" "no count in the annotation report"
  }
  set unconnected 0
  set dangling 0
  set wired {}
  set bare {}
  foreach driver [lsort -unique $unannotated] {
    if {[catch {with_output_to_variable report { report_net -digits 6 $driver }}] || $report eq ""} {
      incr unconnected
      continue
    }
    if {![regexp {Wire capacitance: (\S+)} $report -> wire] || ![regexp {Number of loads: (\d+)} $report -> loads] \
          || ![regexp {^Net (\S+)} $report -> net]} {
      lappend bare "$driver (unread)"
    } elseif {$loads == 0} {
      incr dangling
    } elseif {$wire > 0} {
      regexp {Driver pins\s+\S+ \S+ \((\S+)\)} $report -> cell
      lappend wired $cell
    } else {
      lappend bare $net
    }
  }
  set wired_note ""
  if {$wired ne ""} { set wired_note " ([join [lsort -unique $wired] {, }])" }
  note "annotation count lists [dict get $counted unannotated] drivers: $unconnected without a net, $dangling on nets without loads,\
    [llength $wired] on nets with wire capacitance$wired_note"
  verdict [expr {$bare eq ""}] "nets with loads and no parasitics" "[llength $bare] nets" [first_names $bare]
  verdict [expr {[dict get $counted partial] == 0}] "partially annotated drivers" "[dict get $counted partial] drivers" [first_names $partial]

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $views/func.sdc

  # CLOCK ARRIVALS
  # clk_fab and clk_ring as the clock check measures clk_smp: the mean of the
  # middle arrivals of the rising-edge registers, and the latest late arrival.
  foreach clock {clk_fab clk_ring} {
    set middles {}
    set latest ""
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$pin instance]
      if {[get_property $inst is_macro] || [string match *dlclkp* [get_property $inst ref_name]]} { continue }
      set times [clock_times report_arrival $pin]
      if {![dict exists $times $clock] || ![is_number [lindex [dict get $times $clock] 0]] || ![is_number [lindex [dict get $times $clock] 1]]} {
        incr unclocked
        continue
      }
      lassign [dict get $times $clock] early late
      lappend middles [expr {($early + $late) / 2.0}]
      if {$latest eq "" || $late > $latest} { set latest $late }
    }
    verdict [expr {$unclocked == 0 && $middles ne ""}] "$clock registers with an arrival" "[llength $middles] of [expr {[llength $middles] + $unclocked}]" ""
    if {$middles ne ""} {
      note [format "%s mean register arrival %.3f ns, latest %.3f ns, %d registers" $clock \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] $latest [llength $middles]]
    }
  }

  # PORT TIMING
  # Each port with an input or output delay in the SDC gets its setup
  # (period minus the latest required time) or its clock-to-output (latest
  # arrival), counted from the clock edge at its source, as the model is.
  set clock_ports {}
  foreach clock [all_clocks] { lappend clock_ports {*}[lmap pin [get_property $clock sources] { get_full_name $pin }] }
  set table [open $folder/ports.tsv w]
  set unmeasured {}
  set budgets 0
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set clock "-"
    set period "-"
    set figure "-"
    set sram "-"
    if {$port ni $clock_ports} {
      if {$direction eq "input"} {
        set arrivals [clock_times report_arrival $object]
        if {[dict size $arrivals] > 0} {
          set clock [lindex [dict keys $arrivals] 0]
          set required [latest_required [dict get [clock_times report_required $object] $clock]]
          set period [get_property [get_clocks $clock] period]
          if {$required ne ""} { set figure [format %.4f [expr {$period - $required}]] }
          with_output_to_variable path { report_checks -path_delay max -from $object -digits 4 }
        }
      } else {
        set requireds [clock_times report_required $object]
        if {[dict size $requireds] > 0} {
          set clock [lindex [dict keys $requireds] 0]
          set period [get_property [get_clocks $clock] period]
          set arrivals [clock_times report_arrival $object]
          if {[dict exists $arrivals $clock]} { set figure [latest_arrival [dict get $arrivals $clock]] }
          with_output_to_variable path { report_checks -path_delay max -to $object -digits 4 }
        }
      }
      if {$clock ne "-"} {
        incr budgets
        set sram [expr {[regexp {sky130_sram_} $path] ? "yes" : "no"}]
        if {$figure eq "" || $figure eq "-"} {
          set figure "-"
          lappend unmeasured $port
        }
      }
    }
    puts $table [join [list $port $direction $clock $period $figure $sram] \t]
  }
  close $table
  verdict [expr {$budgets > 0 && $unmeasured eq ""}] "ports with a budget and a timing figure" "[expr {$budgets - [llength $unmeasured]}] of $budgets" [first_names $unmeasured]

  # WRAPPER
  # One instance of the block, port for port, for reading the model back.
  set widths [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set base $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    dict lappend widths $base $bit
    dict set directions $base [string tolower [$bterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {base bits} $widths {
    set range ""
    if {[lindex $bits 0] ne ""} {
      set low [tcl::mathfunc::min {*}$bits]
      set high [tcl::mathfunc::max {*}$bits]
      if {$high - $low + 1 != [llength $bits]} { error "check_views: bus $base has gaps" }
      set range "\[$high:$low\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
  }
  set wrapper [open $folder/wrapper.v w]
  puts $wrapper "module buea_crx_wrapper ([join [dict keys $widths] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  buea_crx u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  finish
}

if {$part ne "abstract"} { error "check_views: VIEW_PART must be netlist or abstract, not $part" }

# ABSTRACT AND MODEL
# The kit's cells come along only for the driving cell of the SDC.
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/buea_crx.lef
read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty -corner $corner $views/buea_crx_$corner.lib
if {![file exists $folder/ports.tsv] || ![file exists $folder/wrapper.v]} {
  verdict 0 "ports of the netlist" "unread" "the netlist session wrote no ports.tsv and wrapper.v"
  finish
}
set ports {}
set handle [open $folder/ports.tsv]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] name direction clock period figure sram
  dict set ports $name [dict create direction $direction clock $clock period $period figure $figure sram $sram]
}
close $handle
read_verilog $folder/wrapper.v
if {[catch {link_design buea_crx_wrapper} message]} {
  verdict 0 "wrapper links to the abstract and the model" "no" $message
  finish
}

# PINS
set master [[ord::get_db] findMaster buea_crx]
if {$master eq "NULL"} {
  verdict 0 "block in the abstract" "missing" "no MACRO buea_crx in [file tail $views/buea_crx.lef]"
  finish
}
set library buea_crx_$corner
set model_pins [dict create]
foreach pin [get_lib_pins -quiet $library/buea_crx/*] {
  dict set model_pins [get_property $pin name] [get_property $pin direction]
}
set buses [dict create]
dict for {name entry} $ports {
  if {[regexp {^(.*)\[\d+\]$} $name -> base]} { dict set buses $base 1 }
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach {view pins} [list LEF $lef_pins Liberty $model_pins] {
  set absent {}
  set turned {}
  dict for {name entry} $ports {
    if {![dict exists $pins $name]} {
      lappend absent $name
    } elseif {[dict get $pins $name] ne [dict get $entry direction]} {
      lappend turned "$name [dict get $pins $name]"
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {[dict exists $ports $name] || [dict exists $buses $name]} { continue }
    lappend extra $name
  }
  verdict [expr {$absent eq ""}] "netlist ports in the $view" "[llength $absent] missing" [first_names $absent]
  verdict [expr {$turned eq ""}] "port directions in the $view" "[llength $turned] differ" [first_names $turned]
  verdict [expr {$extra eq ""}] "$view pins not in the netlist" "[llength $extra] extra" [first_names $extra]
}

# ARCS
# Every input with a budget needs a setup and a hold arc to its clock, and
# every output a clock-to-output arc from it.
set missing_arcs {}
dict for {name entry} $ports {
  set clock [dict get $entry clock]
  if {$clock eq "-"} { continue }
  set roles {}
  set clock_pin [get_pins -quiet u_block/$clock]
  set data_pin [get_pins -quiet u_block/$name]
  if {$clock_pin ne "" && $data_pin ne ""} {
    catch {set roles [lmap edge [get_timing_edges -from $clock_pin -to $data_pin] { $edge role }]}
  }
  set needed [expr {[dict get $entry direction] eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
  foreach role $needed {
    if {$role ni $roles} { lappend missing_arcs "$name $role" }
  }
}
verdict [expr {$missing_arcs eq ""}] "budget arcs in the Liberty" "[llength $missing_arcs] missing" [first_names $missing_arcs]

# MODEL AGAINST BLOCK
# The wrapper gets the clocks, drivers and loads of the block's SDC and
# zero outside delays, so the model is timed at the block's own conditions.
set handle [open $views/func.sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(create_clock|set_driving_cell|set_load)\s} $line]} { eval $line }
}
close $handle
set_propagated_clock [all_clocks]
dict for {name entry} $ports {
  set clock [dict get $entry clock]
  set object [get_ports -quiet $name]
  if {$clock eq "-" || $object eq ""} { continue }
  if {[dict get $entry direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
}

set differences [dict create input {} output {}]
set unmeasured {}
puts [format "PORT  %-13s %-18s %-6s %-8s %9s %9s %9s  %s" $corner port dir clock block model model-block sram]
dict for {name entry} $ports {
  set clock [dict get $entry clock]
  if {$clock eq "-"} { continue }
  set direction [dict get $entry direction]
  set object [get_ports -quiet $name]
  set model ""
  if {$object ne ""} {
    if {$direction eq "input"} {
      set times [clock_times report_required $object]
      if {[dict exists $times $clock]} {
        set required [latest_required [dict get $times $clock]]
        if {$required ne ""} { set model [expr {[dict get $entry period] - $required}] }
      }
    } else {
      set times [clock_times report_arrival $object]
      if {[dict exists $times $clock]} { set model [latest_arrival [dict get $times $clock]] }
    }
  }
  set measured [dict get $entry figure]
  if {$model eq "" || ![is_number $measured]} {
    lappend unmeasured $name
    continue
  }
  set difference [expr {$model - $measured}]
  dict lappend differences $direction [list $name $difference]
  puts [format "PORT  %-13s %-18s %-6s %-8s %9.3f %9.3f %+9.3f  %s" $corner $name $direction $clock $measured $model $difference [dict get $entry sram]]
}
verdict [expr {$unmeasured eq ""}] "budget ports timed in the model" "[llength $unmeasured] unmeasured" [first_names $unmeasured]

# A negative difference is a model that promises more than the block does:
# a smaller setup or an earlier clock-to-output.
foreach {direction label} {input setup output "clock to output"} {
  set ranked [lsort -real -index 1 [dict get $differences $direction]]
  if {$ranked eq ""} { continue }
  lassign [lindex $ranked 0] low_port low
  lassign [lindex $ranked end] high_port high
  note [format "%s, model minus block: %+.3f ns at %s to %+.3f ns at %s, %d ports" $label $low $low_port $high $high_port [llength $ranked]]
}
finish
