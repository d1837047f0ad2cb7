source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]                ;# shift paths stay timed, as at the clock tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_thread_count $threads

set block [ord::get_db_block]
set reports $build_dir/reports
set fillers {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

proc worst {side} {
  set worst 1e9
  foreach corner [dict keys $::corners] {
    with_output_to_variable text { report_checks -scenes $corner -path_delay $side -digits 3 }
    foreach {all value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] { set worst [expr {min($worst, $value)}] }
  }
  if {$worst == 1e9} { error "eco: no $side path" }
  return $worst
}

# PARASITICS
# The kit's max rules at the slow corner and min rules at the fast one, as
# the clock check and the sign-off extract them.
set rules_by_corner {ss_100C_1v60 max ff_n40C_1v95 min}
proc extract_corners {} {
  foreach corner [dict keys $::corners] {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::rules_by_corner $corner].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $::build_dir/eco_$corner.spef
  }
  foreach corner [dict keys $::corners] { read_spef -corner $corner $::build_dir/eco_$corner.spef }
}
extract_corners

# CHANGES
# Cells that stand keep their places, new ones are legalized around them,
# and the nets whose pins moved or changed are routed again.
proc snapshot {} {
  set before [dict create]
  foreach inst [$::block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }
  return $before
}

# Fixed cells (FIRM in the database), the spares among them, stay fixed.
proc route_changes {before} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} { continue }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
  }
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
  detailed_placement
  set touched 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [expr {[dict get $status $name] eq "FIRM" ? "FIRM" : "PLACED"}]
      if {[dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} { continue }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1
  filler_placement $::fillers
  global_connect
  check_placement
  write_def $::build_dir/buea_crx.def
  write_verilog $::build_dir/buea_crx.v
  extract_corners
}

# SKEW SCHEDULE
# Each SRAM branch is measured on the routed wires at the slow corner, as
# the clock check measures it, at its macro pins and capture registers. A
# branch that comes ahead of its plan, with a pin more than 0.1 ns from it,
# gets the delay cell in front of its root that leaves the farthest pin
# nearest to the plan, if that gains 20 ps. The delays are those seen at ss
# in front of a root on the routed layout, and vary by some 40 ps with the
# branch. Two rounds at most, each routed and extracted again.
source [file join [file dirname [info script]] .. scripts skew_plan.tcl]
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.60
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.40
  sky130_fd_sc_hd__clkbuf_1 0.25
  sky130_fd_sc_hd__clkbuf_4 0.21
}

proc middle {pin} {
  with_output_to_variable text { report_arrival -scene $::slow_corner -digits 4 $pin }
  if {![regexp {\(clk_smp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no clk_smp arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_of {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# The largest distance from PLAN of the OFFSETS moved by DELAY.
proc worst_from_plan {offsets plan delay} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset + $delay - $plan)}}]]
}

# Branch roots drive the nets named clk_sram_*, and their sinks are the
# macro clock pins and the capture registers below them.
proc early_branches {} {
  set found [dict create]
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![regexp {^clk_sram_.*_g?clk$} $name] || [regexp {_(feed|gate)_g?clk$} $name]} { continue }
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        if {[[$inst getMaster] isBlock]} {
          dict set ::branch_wrappers $name [string map {\\ {}} [regsub {\.u_macro$} [$inst getName] {}]]
        }
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    dict set found $name $pins
  }
  if {[dict size $found] == 0} { error "eco: no SRAM branch found" }
  return $found
}

proc free_mean {} {
  set values {}
  set index 0
  foreach pin [all_registers -rise_clock clk_smp -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match *dlclkp* [get_property $inst ref_name]]} { continue }
    if {[string match *read_data* [get_full_name $pin]] || [incr index] % 8} { continue }
    lappend values [middle $pin]
  }
  return [mean_of $values]
}

# The plan of a branch at ss, from the wrapper of its macro.
set branch_wrappers [dict create]
proc branch_plan {name} {
  if {![dict exists $::branch_wrappers $name]} { error "eco: SRAM branch $name reaches no macro" }
  set wrapper [dict get $::branch_wrappers $name]
  if {![dict exists $::skew_schedule $wrapper]} { error "eco: $wrapper has no plan in the skew schedule" }
  return [dict get $::skew_schedule $wrapper plan $::slow_corner]
}

proc pad_early_branches {} {
  set mean [free_mean]
  set added 0
  dict for {name pins} [early_branches] {
    set offsets [lmap pin $pins {expr {[middle $pin] - $mean}}]
    set offset [mean_of $offsets]
    set plan [branch_plan $name]
    set worst [worst_from_plan $offsets $plan 0.0]
    puts [format "eco: %-44s offset %+6.3f ns, plan %+6.3f, %+6.3f to %+6.3f at its %d pins" $name $offset $plan \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
    if {$plan - $offset < 0.05 || $worst < 0.1} { continue }
    # The cell that leaves the pin farthest from the plan nearest to it: the
    # macro pins and capture registers of a branch spread by up to 0.1 ns.
    set best ""
    set best_worst $worst
    foreach {cell delay} $::delay_cells {
      set after [worst_from_plan $offsets $plan $delay]
      if {$after < $best_worst - 0.02} {
        set best $cell
        set best_worst $after
      }
    }
    if {$best eq ""} { continue }
    set root [[lindex [lmap iterm [[$::block findNet $name] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set input [expr {[$root findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    unset_dont_touch [get_cells [$root getName]]
    set location [lmap value [$root getLocation] {expr {$value / 1000.0}}]
    insert_buffer -load_pins [get_pins "[$root getName]/$input"] -buffer_cell $best \
      -buffer_name clk_skew_[incr ::skew_cells] -net_name clk_skew_${::skew_cells}_clk -location $location
    set_dont_touch [get_cells [list [$root getName] clk_skew_$::skew_cells]]
    puts "eco: $best in front of [$root getName]"
    incr added
  }
  return $added
}

set skew_cells 0
foreach round {1 2} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  if {[pad_early_branches] == 0} {
    global_route -end_incremental
    filler_placement $fillers
    break
  }
  route_changes $before
}
if {$skew_cells > 0} {
  set changed 0
  dict for {name pins} [early_branches] {
    puts [format "eco: %-44s offset %+6.3f ns after %d delay cells" $name [expr {[mean_of [lmap pin $pins {middle $pin}]] - [free_mean]}] $skew_cells]
  }
}

# TIMING AND SLEW
# Only a miss starts a round of repair. The routed wires can take a pin past
# the slew limit that the estimate met, so slew and capacitance count too.
proc electrical {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all {\(VIOLATED\)} $text]
}

set setup [worst max]
set hold [worst min]
set overs [electrical]
puts [format "eco: routed worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance misses" $setup $hold $overs]
if {$setup < 0 || $hold < 0 || $overs > 0} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  if {$overs > 0} { repair_design }
  if {$setup < 0} { repair_timing -setup -skip_last_gasp }
  if {$hold < 0} { repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2 }
  route_changes $before
  puts [format "eco: after the round, worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance misses" \
    [worst max] [worst min] [electrical]]
} elseif {$skew_cells == 0} {
  puts "eco: nothing misses, the routed design stands"
}

write_db $::env(ODB_OUT)
