source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(SKEW_PLAN)

set corner $::env(CORNER)
set failures 0

proc verdict {ok label value detail} {
  if {!$ok} { incr ::failures }
  puts [format "%s  %-13s %-44s %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $::corner $label $value $detail]
}

proc note {text} { puts [format "INFO  %-13s %s" $::corner $text] }

# VIEWS AND PARASITICS
# Extraction takes the kit's max, nominal and min rules at ss, tt and ff. The
# SRAMs have a typical view only, which serves every corner.
set rules_by_corner {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rules_by_corner $corner]} { error "check_clocks: no extraction rules for corner $corner" }
define_corners $corner
foreach lef [concat $tech_lef $cell_lef $sram_lefs] { read_lef $lef }
foreach lib [concat $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_libs] { read_liberty -corner $corner $lib }
read_db $::env(ODB_IN)
set_thread_count $threads
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_by_corner $corner].calibre
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Rising clk_smp arrival at a pin as {early late}, empty where there is none.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(clk_smp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
  return [list $early $late]
}

proc middle {times} { return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] }

# REGISTERS
# Capture registers belong to the schedule, the rest are the free registers.
# Clock gates are part of the tree and are no sinks.
set free [dict create]
set captured [dict create]
set capture_inputs [dict create]
set missing {}
foreach pin [all_registers -rise_clock clk_smp -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro] || [string match *dlclkp* [get_property $inst ref_name]]} { continue }
  set name [get_full_name $pin]
  set times [arrival $pin]
  if {$times eq ""} {
    lappend missing $name
    continue
  }
  set wrapper ""
  foreach candidate [dict keys $skew_schedule] {
    if {[string first "$candidate.read_data" $name] == 0} { set wrapper $candidate }
  }
  if {$wrapper eq ""} {
    dict set free $name $times
  } else {
    dict set captured $wrapper $name $times
    dict set capture_inputs $wrapper $name [$inst find_pin D]
  }
}
set capture_count [tcl::mathop::+ 0 {*}[lmap {wrapper pins} $captured {dict size $pins}]]
note "[dict size $free] free registers, $capture_count capture registers, extraction with [file tail $rules]"
verdict [expr {[llength $missing] == 0}] "registers without a clk_smp arrival" [llength $missing] [lrange $missing 0 2]
if {[dict size $free] == 0} { error "check_clocks: no clk_smp register found" }

# UNCLOCKED REGISTERS
# An unused spare flop has its clock pin tied low, so it is the only register
# that no clock reaches. It counts as unused while every input sits on its
# own cluster's tie net (spare_NNN_lo, RESET_B on spare_NNN_hi) and its output
# reaches no other pin, the rule of scripts/spares.py. A spare flop in use is
# an ordinary sink.
proc unused_spare {name} {
  if {![regexp {^(spare_[0-9]+)_} $name -> cluster]} { return 0 }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { return 0 }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    switch [$mterm getIoType] {
      INPUT {
        set tie [expr {[$mterm getName] eq "RESET_B" ? "${cluster}_hi" : "${cluster}_lo"}]
        if {$net eq "NULL" || [$net getName] ne $tie} { return 0 }
      }
      OUTPUT {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { return 0 }
      }
      default { return 0 }
    }
  }
  return 1
}

set clocked [dict create]
set clocked_spares 0
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  dict set clocked $name 1
  if {[string match spare_* $name]} { incr clocked_spares }
}
set spare_flops 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $clocked $name]} { continue }
  if {[unused_spare [get_full_name [$pin instance]]]} {
    incr spare_flops
  } else {
    lappend unclocked $name
  }
}
note "$spare_flops unused spare flops without a clock, $clocked_spares spare flops in use on a clock"
verdict [expr {[llength $unclocked] == 0}] "registers without a clock, not unused spares" [llength $unclocked] [lrange $unclocked 0 2]

# MACRO CLOCK PINS
# Every macro pin that clk_smp reaches must be in the schedule, and every
# scheduled pin must be reached.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  set wrapper [regsub {\.u_macro$} $name {}]
  foreach pin_name {clk0 clk1} {
    set times [arrival [get_pins "[$inst getName]/$pin_name"]]
    set planned [expr {[dict exists $skew_schedule $wrapper] && $pin_name in [dict get $skew_schedule $wrapper macro_pins]}]
    if {$times ne "" && !$planned} {
      verdict 0 "$name/$pin_name" "clocked" "by clk_smp but not in the schedule"
    } elseif {$times ne ""} {
      dict set macro_pins $wrapper $pin_name $times
    }
  }
}
dict for {wrapper entry} $skew_schedule {
  foreach pin_name [dict get $entry macro_pins] {
    if {![dict exists $macro_pins $wrapper $pin_name]} {
      verdict 0 "$wrapper $pin_name" "unmeasured" "no clk_smp arrival, or no such macro"
    }
  }
  if {![dict exists $captured $wrapper]} {
    verdict 0 "$wrapper capture" "unmeasured" "no register named $wrapper.read_data*"
  }
}

# INSERTION AND SKEW
# Insertion is the latest late arrival at any register or macro pin, derates
# included. Skew and offsets use the middle of early and late.
set sinks [dict merge $free {*}[dict values $captured]]
dict for {wrapper pins} $macro_pins {
  dict for {pin_name times} $pins { dict set sinks $wrapper.u_macro/$pin_name $times }
}
set latest 0.0
set latest_pin ""
dict for {name times} $sinks {
  if {[lindex $times 1] > $latest} {
    set latest [lindex $times 1]
    set latest_pin $name
  }
}
verdict [expr {$latest <= 4.0}] "insertion, limit 4.000 ns" [format "%6.3f ns" $latest] $latest_pin
note [format "latest late arrival at a free register %.3f ns" [tcl::mathfunc::max {*}[lmap {name times} $free {lindex $times 1}]]]

set middles [dict map {name times} $free {middle $times}]
set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / double([dict size $middles])}]
set ranked [lsort -real -stride 2 -index 1 $middles]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] last_pin last
note [format "mean free register arrival %.3f ns" $mean]
verdict [expr {$last - $earliest <= 0.6}] "skew of the free registers, limit 0.600 ns" [format "%6.3f ns" [expr {$last - $earliest}]] \
  [format "%.3f ns at %s, %.3f ns at %s" $earliest $earliest_pin $last $last_pin]

# SCHEDULED OFFSETS
# Each offset must lie within 150 ps of its plan at this corner and within
# 2.0 ns of the mean.
proc offset_verdict {label offsets plan} {
  set worst [lindex $offsets 0]
  foreach offset $offsets {
    if {abs($offset - $plan) > abs($worst - $plan)} { set worst $offset }
  }
  set largest [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
  set ok [expr {abs($worst - $plan) <= 0.150 && $largest <= 2.0}]
  if {[llength $offsets] == 1} {
    set value [format "%+6.3f ns" $worst]
  } else {
    set value [format "%+6.3f to %+6.3f ns" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  verdict $ok $label $value [format "plan %+.3f, worst %+.3f from plan" $plan [expr {$worst - $plan}]]
}

dict for {wrapper entry} $skew_schedule {
  if {![dict exists $entry plan $corner]} {
    verdict 0 $wrapper "no plan" "for $corner"
    continue
  }
  set plan [dict get $entry plan $corner]
  foreach pin_name [dict get $entry macro_pins] {
    if {![dict exists $macro_pins $wrapper $pin_name]} { continue }
    offset_verdict "$wrapper $pin_name" [list [expr {[middle [dict get $macro_pins $wrapper $pin_name]] - $mean}]] $plan
  }
  if {[dict exists $captured $wrapper]} {
    set offsets [lmap {name times} [dict get $captured $wrapper] {expr {[middle $times] - $mean}}]
    offset_verdict "$wrapper capture ([llength $offsets])" $offsets $plan
  }
}

# READ DATA AGAINST THE SRAM MODEL
# The kit's SRAM model makes dout unknown 1.0 ns after a rising clock, while
# timing sees it change after the falling edge. The capture register's hold
# requirement must therefore end before the macro's early rising arrival
# plus 1.0 ns.
set model_dout_hold 1.0
dict for {wrapper inputs} $capture_inputs {
  if {![dict exists $macro_pins $wrapper]} { continue }
  set macro_edge [tcl::mathfunc::min {*}[lmap {pin_name times} [dict get $macro_pins $wrapper] {lindex $times 0}]]
  set margins {}
  dict for {name input} $inputs {
    if {$input eq "NULL" || $input eq ""} {
      verdict 0 "$wrapper dout hold to the model" "unmeasured" "$name has no D pin"
      continue
    }
    with_output_to_variable text { report_checks -path_delay min -to $input -digits 4 }
    if {![regexp {([-0-9.]+)\s+data required time} $text -> required]} {
      verdict 0 "$wrapper dout hold to the model" "unmeasured" "no hold check at [get_full_name $input]"
      continue
    }
    lappend margins [expr {$macro_edge + $model_dout_hold - $required}]
  }
  if {[llength $margins] == 0} { continue }
  set margin [tcl::mathfunc::min {*}$margins]
  verdict [expr {$margin >= 0}] "$wrapper dout hold to the model" [format "%+6.3f ns" $margin] "least margin of [llength $margins] registers"
}

puts [format "%s  %-13s %d failed" [expr {$failures ? "FAIL" : "PASS"}] $corner $failures]
exit [expr {$failures > 0}]
