source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] apply.tcl]

read_corner_views
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]                ;# shift paths stay timed, as at the clock tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set fillers {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
source $::env(CONES)
source $::env(PLAN)

proc worst {side} {
  set worst 1e9
  foreach corner [dict keys $::corners] {
    with_output_to_variable text { report_checks -scenes $corner -path_delay $side -digits 3 }
    foreach {all value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] { set worst [expr {min($worst, $value)}] }
  }
  if {$worst == 1e9} { error "eco: no $side path" }
  return $worst
}

proc electrical {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all {\(VIOLATED\)} $text]
}

set rules_by_corner {ss_100C_1v60 max ff_n40C_1v95 min}
proc extract_corners {} {
  foreach corner [dict keys $::corners] {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::rules_by_corner $corner].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $::build_dir/eco_$corner.spef
  }
  foreach corner [dict keys $::corners] { read_spef -corner $corner $::build_dir/eco_$corner.spef }
}

# Cells of the start database with their masters, places and wires, to tell
# what the ECO changed.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] { dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
  return $cells
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  return [list [$wire length] [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clock_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set start_cells [snapshot]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ni $fillers} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set clock_wires [dict create]
foreach name [clock_nets] { dict set clock_wires $name [wire_shapes [$block findNet $name]] }
puts "eco: start database [dict size $start_cells] cells, [dict size $clock_wires] clock nets"

# PATCH
remove_fillers
global_route -start_incremental
set removed [apply_patch]

# PLACEMENT
# Every cell of the start database stays locked until the end. Each new gate
# starts at the mean place of what it connects to, the new registers at
# their planned places, and is then legalized around them.
set new_cells [lmap name $eco_new {find_inst $name}]
set anchored [dict create]
foreach inst $new_cells {
  if {[$inst findITerm SCD] ne "NULL"} { dict set anchored [$inst getName] [$inst getLocation] }
}
set places [dict create]
foreach inst $new_cells {
  if {[dict exists $anchored [$inst getName]]} {
    dict set places [$inst getName] [dict get $anchored [$inst getName]]
  } else {
    dict set places [$inst getName] {}
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchored $name]} { continue }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} { continue }
        set other_name [$neighbour getName]
        if {[dict exists $places $other_name]} {
          set place [dict get $places $other_name]
          if {$place eq ""} { continue }
        } else {
          set box [$neighbour getBBox]
          set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count > 0} { dict set places $name [list [expr {round($x / $count)}] [expr {round($y / $count)}]] }
  }
}
foreach inst $new_cells {
  set place [dict get $places [$inst getName]]
  if {$place eq ""} { error "eco: [$inst getName] connects to nothing placed" }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement

# ROUTING
# Only the nets whose pins changed or moved lose their wires. The router
# would still rip up clock nets next to the changes, so while it runs each
# clock net is made special, with its wires copied as special wires that the
# router must route around. The copies go once it is done, and the regular
# wires, which the router leaves alone, stand again. A special wire loses the
# double spacing of the trunk's non-default rule, so the copies of those
# wires are widened by the extra spacing. A clock net whose met1 wires pass
# over a new or moved cell would shut in its pins, so it stays free.
proc hold_clock_wires {before} {
  # cells that are new or moved, binned on a 10 um grid
  set bin 10000
  set margin 1000
  array set near {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
        lappend near($x,$y) [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }

  set held {}
  set freed 0
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    set items {}
    set clear 1
    set widen [dict create]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      foreach layer_rule [$rule getLayerRules] {
        set extra [expr {[$layer_rule getSpacing] - [[$layer_rule getLayer] getSpacing]}]
        if {$extra > 0} { dict set widen [[$layer_rule getLayer] getName] $extra }
      }
    }
    $shapes begin [$net getWire]
    while {$clear && [$shapes next $shape]} {
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set low [[$via getBottomLayer] getName]
      } else {
        set low [[$shape getTechLayer] getName]
      }
      set pin_level [expr {$low in {li1 met1}}]
      for {set x [expr {$x0 / $bin}]} {$pin_level && $clear && $x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$clear && $y <= $y1 / $bin} {incr y} {
          if {![info exists near($x,$y)]} { continue }
          foreach box $near($x,$y) {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { set clear 0; break }
          }
        }
      }
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend items [list via $via {*}[$shape getViaXY]]
      } else {
        set extra [expr {[dict exists $widen $low] ? [dict get $widen $low] : 0}]
        lappend items [list box [$shape getTechLayer] [expr {$x0 - $extra}] [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
      }
    }
    if {!$clear} {
      incr freed
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
      if {[lindex $item 0] eq "via"} {
        lassign $item - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item - layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
  puts "eco: [llength $held] clock nets held, $freed left to the router because their met1 wires pass within 1 um of a new or moved cell"
  return $held
}

proc release_clock_wires {held} {
  foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
  }
}

proc reroute {before} {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets to route"
  global_route -end_incremental
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  set held [hold_clock_wires $before]
  detailed_route -output_drc $::reports/eco_gain_drc.rpt -verbose 1
  release_clock_wires $held
  filler_placement $::fillers
  global_connect
  check_placement
  extract_corners
}

# Nets whose pins the patch changed lose their wires even where no cell
# moved: the changed registers' data and the chain links.
foreach entry $eco_changed {
  set net [[[find_inst [lindex $entry 0]] findITerm D] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach item $eco_plan {
  set next [find_inst [lindex $item 4]]
  foreach pin {SCD} {
    set net [[$next findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach pin {CLK RESET_B SCE SCD} {
    set net [[[find_inst [escaped [lindex $item 0]]] findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
reroute $start_cells

# TIMING, SLEW AND CAPACITANCE
set setup [worst max]
set hold [worst min]
set overs [electrical]
puts [format "eco: routed worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance misses" $setup $hold $overs]
# Start cells are held as they are, so repair sizes and buffers only what
# the ECO added. Setup is repaired with 0.05 ns in hand, which the sign-off's
# own extraction may take. Up to three rounds, each routed and extracted
# again.
for {set round 1} {$round <= 3 && ($setup < 0 || $hold < 0 || $overs > 0)} {incr round} {
  set before [snapshot]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  remove_fillers
  global_route -start_incremental
  if {$overs > 0} { repair_design }
  if {$setup < 0} { repair_timing -setup -setup_margin 0.05 }
  if {$hold < 0} { repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2 }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
  }
  detailed_placement
  reroute $before
  set setup [worst max]
  set hold [worst min]
  set overs [electrical]
  puts [format "eco: after repair round %d, worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance misses" \
    $round $setup $hold $overs]
}

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# RECORD
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *__fill_* [[$inst getMaster] getName]]} { continue }
  if {![dict exists $start_cells $name]} { incr added; continue }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} {
    incr moved
    puts "eco: moved [$inst getName] [[$inst getMaster] getName] from $location to [$inst getLocation] ([$inst getPlacementStatus])"
  }
}
set rewired 0
set clock_rewired {}
dict for {name shapes} $clock_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} { lappend clock_rewired $name }
}
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved"
puts "eco: [llength $clock_rewired] clock nets with new wires: [lsort $clock_rewired]"
set handle [open $build_dir/eco_removed.txt w]
foreach item [lsort -index 0 $removed] { puts $handle [join $item \t] }
close $handle

write_db $::env(ODB_OUT)
write_def $build_dir/buea_crx.def
write_verilog $build_dir/buea_crx.v
