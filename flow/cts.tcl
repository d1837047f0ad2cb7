source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $::env(ODB_IN)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

proc stage_time {label start} {
  puts [format "cts: %-30s %6.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "cts: [$net getName] has no driver"
}

# The output of a buffer or inverter of the tree, else NULL.
proc tree_output {inst} {
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} { return "NULL" }
  foreach pin {X Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# CLOCK CELLS
set trunk_master sky130_fd_sc_hd__clkbuf_16
set branch_master sky130_fd_sc_hd__clkbuf_8
set repeater_step 350.0                   ;# long stages read slower in the flow than at signoff
set clock_cells {}

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # the net takes a name of its own, since a netlist reader refuses a cell
  # and a wire of one name
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::clock_cells $inst
  return $output
}

# A straight run of equal repeater stages, the last one at the far end.
proc run_wire {name net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $::repeater_step - 1e-6)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [add_buffer ${name}_$stage $::trunk_master $x $y $net]
  }
  return $net
}

# CLK_SMP SINKS
# The capture registers of each SRAM wrapper go with its macro onto the
# early branch, so that the read data and the register that takes it keep
# the same clock.
set port_net [[$block findBTerm clk_smp] getNet]
set gate_pins {}
set flop_pins {}
set early_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set wrapper [regsub {\.u_macro$} [$inst getName] {}]
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "GROUND" && [llength [$net getITerms]] > 2} {
      dict lappend early_groups $wrapper $iterm
    }
  }
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { continue }
  foreach wrapper [dict keys $early_groups] {
    if {[string first "$wrapper.read_data" [$inst getName]] == 0} {
      dict lappend early_groups $wrapper $clock_pin
      break
    }
  }
}
set early_pins [concat {*}[dict values $early_groups]]
foreach iterm [sinks $port_net] {
  if {$iterm in $early_pins} { continue }
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match *dlclkp* $master]} {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
puts "cts: clk_smp has [llength $flop_pins] registers, [llength $gate_pins] clock gates and [dict size $early_groups] SRAMs on early branches"
dict for {wrapper pins} $early_groups { puts [format "cts: early branch %-36s %3d pins" $wrapper [llength $pins]] }

# TRUNK
# From the west pin along the middle of the die to the centre of the band.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set die_middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set band_y0 [microns [$core yMin]]
set band_y1 [microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $sram_masters 0]} { continue }
  set box [$inst getBBox]
  if {[microns [$box yMax]] < $die_middle} {
    set band_y0 [expr {max($band_y0, [microns [$box yMax]] + $halo)}]
  } else {
    set band_y1 [expr {min($band_y1, [microns [$box yMin]] - $halo)}]
  }
}
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set band_centre [list [expr {($core_x0 + $core_x1) / 2}] $band_middle]
set quarter_width [expr {($core_x1 - $core_x0) / 4}]
set quarter_height [expr {($band_y1 - $band_y0) / 2}]
set pin_y [lindex [centre [$block findBTerm clk_smp]] 1]
foreach iterm [concat $flop_pins $gate_pins] { $iterm disconnect }
set entry [add_buffer clk_trunk_0 $trunk_master [expr {$core_x0 + 2}] $pin_y $port_net]
lassign $band_centre centre_x centre_y
set trunk [run_wire clk_trunk $entry [list [expr {$core_x0 + 2}] $pin_y] $band_centre]

# CLOCK GATES
# The gates leave the trunk at its entry, ahead of the H-tree, because their
# own trees are deeper than those of the free registers. One buffer at the
# centroid of the gates without SRAMs drives them all.
set sram_gate_pins {}
set plain_gate_pins {}
foreach iterm $gate_pins {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  set has_sram 0
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { set has_sram 1 }
  }
  if {$has_sram} { lappend sram_gate_pins $iterm } else { lappend plain_gate_pins $iterm }
}
set gate_x 0.0
set gate_y 0.0
foreach iterm $plain_gate_pins {
  lassign [centre [$iterm getInst]] x y
  set gate_x [expr {$gate_x + $x / [llength $plain_gate_pins]}]
  set gate_y [expr {$gate_y + $y / [llength $plain_gate_pins]}]
}
set gate_net [run_wire clk_gate_feed $entry [list [expr {$core_x0 + 2}] $pin_y] [list $gate_x $gate_y]]
move_sinks $plain_gate_pins $gate_net

# The gates in front of SRAMs are fed straight from the pin, so that their
# early branches can lead the registers behind them by a whole nanosecond.
set sram_x 0.0
set sram_y 0.0
foreach iterm $sram_gate_pins {
  lassign [centre [$iterm getInst]] x y
  set sram_x [expr {$sram_x + $x / [llength $sram_gate_pins]}]
  set sram_y [expr {$sram_y + $y / [llength $sram_gate_pins]}]
}
set sram_gate_net [run_wire clk_gate_feed_sram $port_net [list [expr {$core_x0 + 2}] [expr {$pin_y - 6}]] [list $sram_x $sram_y]]
move_sinks $sram_gate_pins $sram_gate_net

# H-TREE
# Three levels over the band: east and west, north and south to the tier
# edges, then east and west again to eight taps.
set taps {}
foreach {side dx} {w -1 e 1} {
  set x1 [expr {$centre_x + $dx * $quarter_width}]
  set arm [run_wire clk_h1_$side $trunk $band_centre [list $x1 $centre_y]]
  foreach {edge dy} {s -1 n 1} {
    set y2 [expr {$centre_y + $dy * $quarter_height}]
    set leg [run_wire clk_h2_$side$edge $arm [list $x1 $centre_y] [list $x1 $y2]]
    foreach {end ex} {w -1 e 1} {
      set x3 [expr {$x1 + $ex * $quarter_width / 2}]
      set tap [run_wire clk_tap_$side$edge$end $leg [list $x1 $y2] [list $x3 $y2]]
      lappend taps [list $tap $x3 $y2]
    }
  }
}

# Each free register goes to its nearest tap.
set tap_sinks [dict create]
foreach iterm $flop_pins {
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap net tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  dict lappend tap_sinks $best $iterm
}
dict for {net pins} $tap_sinks {
  move_sinks $pins $net
  puts [format "cts: %-20s %5d registers" [$net getName] [llength $pins]]
}

# A tap that serves no register is taken out again.
foreach tap $taps {
  set net [lindex $tap 0]
  if {[dict exists $tap_sinks $net]} { continue }
  set buffer [[driver $net] getInst]
  puts "cts: [$net getName] serves no register and is left out"
  set clock_cells [lsearch -all -inline -not -exact $clock_cells $buffer]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
set taps [lmap tap $taps {expr {[dict exists $tap_sinks [lindex $tap 0]] ? $tap : [continue]}}]

# EARLY BRANCHES
# An SRAM on clk_smp leaves the trunk at its entry, with the clock gates.
# An SRAM behind a clock gate leaves at the gate's output. Each branch starts
# with a buffer at the point where it leaves.
set early_nets {}
dict for {wrapper pins} $early_groups {
  set net [[lindex $pins 0] getNet]
  set name clk_early_[regsub -all {[^A-Za-z0-9]+} [regsub {^u_} $wrapper {}] {_}]
  if {$net eq $port_net || $net eq "NULL"} {
    set source $entry
    set sx [expr {$core_x0 + 2}]
    set sy $pin_y
  } else {
    set source $net
    lassign [centre [[driver $net] getInst]] sx sy
  }
  foreach iterm $pins { $iterm disconnect }
  set early [add_buffer $name $trunk_master $sx $sy $source]
  move_sinks $pins $early
  lappend early_nets $early
}

# Behind such a gate the other registers get a root buffer of their own, so
# that the tree builder keeps the early branches out of their tree.
set main_nets [dict create]
foreach iterm $sram_gate_pins {
  set gate [$iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [sinks $gated] {
    set output [tree_output [$load getInst]]
    if {$output eq "NULL" || [$output getNet] ni $early_nets} { lappend loads $load }
  }
  foreach load $loads { $load disconnect }
  lassign [centre $gate] x y
  set main [add_buffer clk_main_[regsub -all {[^A-Za-z0-9]+} [regsub {^u_} [$gate getName] {}] {_}] $trunk_master $x $y $gated]
  move_sinks $loads $main
  dict set main_nets $gated $main
}

global_connect
detailed_placement
puts "cts: [llength $clock_cells] trunk, H-tree and branch buffers"

# TREES BELOW THE TAPS
# Behind the gates, on the early branches and on the two small clocks the
# tree builder works alone. Gated branches are balanced below by delay cells.
set gated_nets {}
foreach iterm $gate_pins {
  set net [[[$iterm getInst] findITerm GCLK] getNet]
  if {[dict exists $main_nets $net]} { set net [dict get $main_nets $net] }
  lappend gated_nets $net
}
set tree_nets [concat [lmap tap $taps {lindex $tap 0}] $gated_nets $early_nets \
  [[$block findBTerm clk_fab] getNet] [[$block findBTerm clk_ring] getNet]]
set start [clock milliseconds]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -max_skew 0.3 -apply_ndr none
stage_time "clock_tree_synthesis" $start

# A clock of ten registers or fewer can be left without a tree.
foreach port {clk_fab clk_ring} {
  set net [[$block findBTerm $port] getNet]
  set loads [sinks $net]
  if {[llength $loads] > 1 || [[[lindex $loads 0] getInst] findITerm CLK] ne "NULL"} {
    insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_8 -buffer_name ${port}_root -net_name ${port}_root_net
  }
}

# SCAN ENABLE AND TEST MODE
# Both ports get a buffer of their own. The fanout behind them was buffered
# by repair_design at placement.
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name ${port}_root -net_name ${port}_root_net
}

# BALANCE
# The mean arrival of each branch at ss is measured at its sinks, and the
# early branches are held 1.0 ns ahead of the mean of all registers. Delay
# cells go in front of the driver of a branch that comes too soon, so that
# each drives one pin and the driver keeps the tree's slew.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set early_offset 1.0
set tolerance 0.05
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.0
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.6
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.35
  sky130_fd_sc_hd__clkbuf_4 0.21
}

# Rising arrival at a pin, midway between early and late.
proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  with_output_to_variable text { report_arrival -scene $::slow_corner -digits 4 $pin }
  if {![regexp {\(clk_smp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk_smp arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Register clock pins under a branch, found by walking down through the tree.
proc branch_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [sinks $current] {
      set inst [$iterm getInst]
      set output [tree_output $inst]
      if {$output ne "NULL"} {
        if {![dict exists $::branches [[$output getNet] getName]]} { lappend queue [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" || [[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean_of {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc branch_mean {pins} {
  set step [expr {max(1, [llength $pins] / 150)}]
  set values {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} { lappend values [arrival [lindex $pins $index]] }
  return [mean_of $values]
}

set branches [dict create]
foreach tap $taps { dict set branches [[lindex $tap 0] getName] normal }
foreach net $gated_nets { dict set branches [$net getName] normal }
foreach net $early_nets { dict set branches [$net getName] early }

proc measure_branches {} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {name kind} $::branches {
    set pins [branch_registers [$::block findNet $name]]
    if {$kind eq "early"} {
      set pins [lmap iterm $pins {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
    } else {
      set pins [lmap iterm $pins {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
    }
    dict set means $name [branch_mean $pins]
  }
  return $means
}

# The target is fixed by the first measurement, and each round adds at
# most one cell to a branch, so that no branch overshoots it.
set pads 0
set means [measure_branches]
set normal [dict filter $means script {name value} {expr {[dict get $::branches $name] eq "normal"}}]
set latest [tcl::mathfunc::max {*}[dict values $normal]]
for {set round 1} {$round <= 8} {incr round} {
  set register_mean [mean_clock_arrival clk_smp $slow_corner]
  set changed 0
  dict for {name mean} $means {
    set kind [dict get $branches $name]
    if {$kind eq "early" && $round < 3} { continue }
    set target [expr {$kind eq "normal" ? $latest : $register_mean - $early_offset}]
    set deficit [expr {$target - $mean}]
    puts [format "cts: round %d %-36s %6.3f ns, %+6.3f to go" $round $name $mean $deficit]
    foreach {cell delay} $delay_cells {
      if {$deficit > $tolerance && $delay <= $deficit + $tolerance} {
        set root [driver [$block findNet $name]]
        set input [$root getInst]
        set input [expr {[$input findITerm CLK] ne "NULL" ? [$input findITerm CLK] : [$input findITerm A]}]
        insert_buffer -load_pins [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"] \
          -buffer_cell $cell -buffer_name clk_pad_[incr pads] -net_name clk_pad_${pads}_clk -location [centre [$input getInst]]
        set changed 1
        break
      }
    }
  }
  if {!$changed && $round >= 3} { break }
  set means [measure_branches]
}
puts "cts: $pads delay cells"

# Repair must leave the trunk, the H-tree and the branch roots as built.
foreach inst $clock_cells { set_dont_touch [get_cells [$inst getName]] }
detailed_placement

# CLOCK REPORT
read_sdc $::env(SDC_FUNC)
# Scan enable is left free in the flow, so that repair also sees the shift
# paths into SCD. Hold on them binds behind the early SRAM branches.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
foreach corner [dict keys $corners] {
  set mean [mean_clock_arrival clk_smp $corner]
  puts [format "cts: %-14s clk_smp mean register arrival %.3f ns" $corner $mean]
  dict for {wrapper pins} $early_groups {
    set macro_pin [lindex $pins 0]
    set pin [get_pins "[[$macro_pin getInst] getName]/clk0"]
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    regexp {\(clk_smp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts [format "cts: %-14s %-36s clk0 %.3f ns, %+.3f ns from the mean" $corner $wrapper \
      [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
  }
}
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
puts [read [set handle [open $reports/cts_skew.rpt]]]
close $handle
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Port budgets now count from the mean arrival, so the SDC is read again
# after the tree.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} { continue }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# PORTS AND SLEW
# Every port that switches gets a buffer of its own, and the long nets that
# the tree and the port buffers leave get repeaters.
buffer_ports
# The SRAM address pins keep their own 0.04 ns slew limit at tt and ff, so
# every tie cell gets one load and stands next to it.
repair_tie_fanout -separation 1
# test_mode is held at 0 by case analysis, under which repair_design would
# leave its long net to the reset bypass muxes alone.
unset_case_analysis [get_ports test_mode]
set start [clock milliseconds]
estimate_parasitics -placement
repair_design
stage_time "repair_design" $start
set_case_analysis 0 [get_ports test_mode]

set start [clock milliseconds]
repair_timing -setup -setup_margin 0.15 -skip_last_gasp
stage_time "setup repair" $start

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set start [clock milliseconds]
# The flow reads long clock wires slower than signoff does, which hides
# about 0.12 ns of hold skew, so repair keeps that much in hand.
# The margin is wider than the flow's timer needs, since it reads long clock
# wires slower than the sign-off does and balances the tree accordingly. The
# setup margin keeps a hold cell off input paths that have little to spare.
repair_timing -hold -hold_margin 0.2 -setup_margin 0.15 -max_buffer_percent 2
stage_time "hold repair" $start
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
set hold_area [cell_area $added]
set total_area [cell_area [$block getInsts]]
puts [format "cts: hold repair added %d cells, %.0f um2, %.2f%% of the standard-cell area" \
  [llength $added] $hold_area [expr {100.0 * $hold_area / $total_area}]]

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement
global_connect

# CLOCK TREE TIMING
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
foreach corner [dict keys $corners] {
  foreach side {max min} {
    with_output_to_variable text { report_checks -scenes $corner -path_delay $side -digits 3 }
    set slacks [lmap {all value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set value}]
    if {[llength $slacks] == 0} { error "cts: no $side path at $corner" }
    set slack [tcl::mathfunc::min {*}$slacks]
    puts [format "cts: %-14s worst %s slack %s ns" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
report_clock_skew > $reports/cts_skew_repaired.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db $::env(ODB_OUT)
if {[info exists ::env(DEF_OUT)]} { write_def $::env(DEF_OUT) }
