source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $::env(ODB_IN)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

proc stage_time {label start} {
  puts [format "place: %-28s %6.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# GLOBAL PLACEMENT
set start [clock milliseconds]
global_placement -density $place_density -routability_driven
stage_time "global placement" $start

# CAPTURE REGISTERS
# Each register that takes an SRAM's read data stands just outside the halo,
# level with the dout pin that feeds it. The read path has half a cycle, and
# the register shares the macro's early clock branch, which stays short.
# They are held in place until the incremental placement is done.
# D pins of capture registers on a net, also behind buffers that placement
# put in, which are taken out again.
proc read_data_loads {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {$pin eq "D" && [string match *read_data* [$inst getName]]} {
      lappend found $load
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      set found [concat $found [read_data_loads [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}

proc drop_unloaded {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    drop_unloaded $input
    return
  }
}

set capture_registers {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {round(($halo + 3.0) * $dbu)}]
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance target_x target_y
    set dout [$iterm getNet]
    foreach load [read_data_loads $dout] {
      set register [$load getInst]
      if {[$load getNet] ne $dout} {
        set buffered [$load getNet]
        $load disconnect
        $load connect $dout
        drop_unloaded $buffered
      }
      $register setLocation $target_x $target_y
      $register setPlacementStatus FIRM
      lappend capture_registers $register
    }
  }
}
puts "place: [llength $capture_registers] capture registers placed at their dout pins"

# ADC PORT REGISTERS
# The registers behind the ADC pins stand just inside the west edge, level
# with their pins, because the front end's budget leaves only 3.4 ns inside
# the block on either side. Like the capture registers, they are held in
# place until the incremental placement is done.
proc port_flops {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {D Q}} {
      lappend found $inst
    } elseif {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
      set next [$inst findITerm [expr {$direction eq "in" ? "X" : "A"}]]
      set found [concat $found [port_flops [$next getNet] $direction]]
    }
  }
  return $found
}

set west_groups [dict get $pin_groups west]
set adc_ports [group_ports [concat [dict get $west_groups adc_in] [dict get $west_groups adc_out]]]
set inside_x [expr {[[$block getCoreArea] xMin] + round(2.0 * $dbu)}]
set port_registers {}
foreach port $adc_ports {
  if {$port eq "rst_smp_n"} { continue }
  set bterm [$block findBTerm $port]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set flops [port_flops [$bterm getNet] $direction]
  if {[llength $flops] != 1} { error "place: $port reaches [llength $flops] registers, not one" }
  set pin_box [$bterm getBBox]
  set register [lindex $flops 0]
  $register setLocation $inside_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $register setPlacementStatus FIRM
  lappend port_registers $register
}
puts "place: [llength $port_registers] ADC port registers placed at their pins"

# SCAN DOMAINS
# A flop's domain is the clock port reached by walking back from its clock
# pin through buffers, inverters and clock gates.
proc clock_source {net} {
  if {[info exists ::source_of($net)]} { return $::source_of($net) }
  set found ""
  foreach bterm [$net getBTerms] { set found [$bterm getName] }
  if {$found eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "place: clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|clkdlybuf4s[0-9]+)_} $master]} {
      set input [$inst findITerm A]
    } else {
      error "place: clock net [$net getName] is driven by $master ([$inst getName])"
    }
    set found [clock_source [$input getNet]]
  }
  set ::source_of($net) $found
  return $found
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} { continue }
  dict lappend flops [clock_source [[$inst findITerm CLK] getNet]] $inst
}
dict for {domain members} $flops {
  if {![dict exists $scan_domains $domain]} { error "place: [llength $members] scan flops on $domain, which has no chains" }
}

# SCAN STITCH
# Flops are ordered along a serpentine of vertical strips and the order is cut
# into equal chains, so each chain keeps to its own stretch of the die. Chains
# are numbered from the west, and each starts at the end nearer its scan_in.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tie that held a scan_out low goes with the buffers that drove only it.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} { return }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL"} { continue }
      if {[$iterm isOutputSignal]} { return }
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
}

proc port_net {name} {
  return [[$::block findBTerm $name] getNet]
}

# The flops of a storage word stay together in the chain, ordered along the
# serpentine within the word and placed in the chain at the word's centre.
# Each word has a gate and a small tree of its own, so a shift from one word
# into another crosses two branches, and hold repair must fix it. Chained
# by place alone, about 2,700 such hops needed more than the 2% of hold
# buffers that repair may add.
set strip_width [expr {50 * $dbu}]
set word_limit 64
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set strip [expr {$x / $::strip_width}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
}

proc word_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    if {[regexp {__(sdlclkp|dlclkp)_} [[[$iterm getInst] getMaster] getName]] \
        && [llength [$net getITerms]] <= $::word_limit + 1} {
      return [$net getName]
    }
  }
  return ""
}

set first_chain 0
set chain_report {}
dict for {domain chains} $scan_domains {
  set units [dict create]
  foreach inst [dict get $flops $domain] {
    set word [word_of $inst]
    dict lappend units [expr {$word eq "" ? [$inst getName] : $word}] $inst
  }
  set keyed {}
  dict for {unit members} $units {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] px py
      incr x $px
      incr y $py
    }
    set strip [expr {$x / [llength $members] / $strip_width}]
    set rank [expr {$y / [llength $members]}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$rank : $rank}] [lmap item [serpentine $members] {lindex $item 2}]]
  }
  set ordered [concat {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]]
  set total [llength $ordered]
  puts "place: $domain has [dict size $units] scan units, [llength [lmap {unit members} $units {expr {[llength $members] > 1 ? 1 : [continue]}}]] of them storage words"

  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first_chain + $index}]
    set from [expr {$index * $total / $chains}]
    set to [expr {($index + 1) * $total / $chains - 1}]
    set members [lrange $ordered $from $to]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [$scan_in getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    lassign [centre [lindex $members 0]] head_x head_y
    lassign [centre [lindex $members end]] tail_x tail_y
    if {hypot($tail_x - $pin_x, $tail_y - $pin_y) < hypot($head_x - $pin_x, $head_y - $pin_y)} {
      set members [lreverse $members]
    }

    # A chain must not end on a synchroniser's first stage, since shift would
    # then hand a metastable value straight to the tester. Neither end may be
    # an SRAM capture register, whose early clock would put a scan port's
    # register a nanosecond off the mean arrival.
    set last [expr {[llength $members] - 1}]
    set move $last
    while {$move > 0 && [regexp "$sync_first_stage|$capture_register" [[lindex $members $move] getName]]} { incr move -1 }
    if {$move != $last} {
      set members [concat [lreplace $members $move $move] [list [lindex $members $move]]]
    }
    set move 0
    while {$move < $last && [regexp $capture_register [[lindex $members $move] getName]]} { incr move }
    if {$move != 0} {
      set members [concat [list [lindex $members $move]] [lreplace $members $move $move]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]"]
        $output connect $previous
      }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    prune $old
    lappend chain_report [format "place: chain %2d %-8s %5d flops, ends on %s" \
      $chain $domain [llength $members] [[lindex $members end] getName]]
  }
  incr first_chain $chains
}
if {$first_chain != $scan_chains} { error "place: $first_chain chains stitched, $scan_chains planned" }
foreach line $chain_report { puts $line }
global_connect

set start [clock milliseconds]
global_placement -incremental -density $place_density -routability_driven -timing_driven
stage_time "incremental placement" $start
foreach register [concat $capture_registers $port_registers] { $register setPlacementStatus PLACED }


# REPAIR
set start [clock milliseconds]
estimate_parasitics -placement
repair_design
stage_time "repair_design" $start

# SPARE CELLS
# Spares go in after the scan stitch and the incremental placement, which
# would chain a spare flop or move it off the grid, as FIXED cells that
# detailed placement legalizes the logic around. Every spare gate is
# dont_touch. A spare flop is not, because the tree builder stops on one, and
# its clock, data and scan inputs are tied low and its reset high: the block
# has three clocks, and a metal-only change joins the flop to a leaf of the
# clock it needs.
set start [clock milliseconds]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Tier macros by tier, west to east, and the channels between them.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set tier_rows [dict create south {} north {}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne [lindex $sram_masters 0]} { continue }
  set box [$inst getBBox]
  dict lappend tier_rows [expr {[$box yMax] < $middle_y ? "south" : "north"}] [list [$box xMin] $inst]
}
set channels {}
dict for {tier row} $tier_rows {
  set row [lmap item [lsort -integer -index 0 $row] {lindex $item 1}]
  dict set tier_rows $tier $row
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend channels [list $tier [[$west getBBox] xMax] [[$east getBBox] xMin] \
      [expr {[[$east getBBox] xMin] - [[$west getBBox] xMin]}]]
  }
}
if {[llength $channels] == 0} { error "place: no channel between tier macros" }
lassign [lindex $channels 0] - first_west first_east slot_pitch
set pitch [expr {$slot_pitch / 4}]
set phase_x [expr {($first_west + $first_east) / 2}]
set band_y0 [expr {[tcl::mathfunc::max {*}[lmap inst [dict get $tier_rows south] {[$inst getBBox] yMax}]] + [um $halo]}]
set band_y1 [expr {[tcl::mathfunc::min {*}[lmap inst [dict get $tier_rows north] {[$inst getBBox] yMin}]] - [um $halo]}]
set phase_y [expr {($band_y0 + $band_y1) / 2}]

# Cluster outline, for the grid's margins and the snap out of a halo.
set row_widths {}
foreach row [concat $spare_rows [list $spare_flop_row]] {
  set width 0
  foreach cell $row {
    incr width [expr {$cell eq "-" ? $site_width : [[$db findMaster sky130_fd_sc_hd__$cell] getWidth]}]
  }
  lappend row_widths $width
}
set half_width [expr {[tcl::mathfunc::max {*}$row_widths] / 2 + $site_width}]
set half_height [expr {([llength $spare_rows] + 1) * $row_height / 2}]
set x_min [expr {[$core xMin] + $half_width}]
set x_max [expr {[$core xMax] - $half_width}]
set y_min [expr {[$core yMin] + $half_height}]
set y_max [expr {[$core yMax] - $half_height}]

# Columns on the channel centres, and one more along an edge that the
# grid leaves more than half a pitch away.
set columns {}
for {set x [expr {$phase_x - $pitch * floor(($phase_x - $x_min) / $pitch)}]} {$x <= $x_max} {set x [expr {$x + $pitch}]} {
  lappend columns [expr {round($x)}]
}
if {[lindex $columns 0] - [$core xMin] > $pitch / 2} { set columns [linsert $columns 0 [expr {round($x_min)}]] }
if {[$core xMax] - [lindex $columns end] > $pitch / 2} { lappend columns [expr {round($x_max)}] }
set grid_rows {}
for {set y [expr {$phase_y - $pitch * floor(($phase_y - $y_min) / $pitch)}]} {$y <= $y_max} {set y [expr {$y + $pitch}]} {
  lappend grid_rows [expr {round($y)}]
}

proc in_halo {x y} {
  foreach inst $::macros {
    set box [$inst getBBox]
    set margin [um $::halo]
    if {$x >= [$box xMin] - $margin - $::half_width && $x <= [$box xMax] + $margin + $::half_width
        && $y >= [$box yMin] - $margin - $::half_height && $y <= [$box yMax] + $margin + $::half_height} {
      return $box
    }
  }
  return ""
}

# A point in a halo moves to the nearest side of it within spare_snap um,
# else it is dropped.
proc snap_point {x y} {
  set box [in_halo $x $y]
  if {$box eq ""} { return [list $x $y] }
  set margin [expr {[um $::halo] + 1}]
  set best ""
  foreach candidate [list \
      [list [expr {[$box xMin] - $margin - $::half_width}] $y] [list [expr {[$box xMax] + $margin + $::half_width}] $y] \
      [list $x [expr {[$box yMin] - $margin - $::half_height}]] [list $x [expr {[$box yMax] + $margin + $::half_height}]]] {
    lassign $candidate cx cy
    if {$cx < $::x_min || $cx > $::x_max || $cy < $::y_min || $cy > $::y_max || [in_halo $cx $cy] ne ""} { continue }
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance <= [um $::spare_snap] && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $cx $cy]
    }
  }
  return [lrange $best 1 2]
}

set points {}
foreach x $columns {
  foreach y $grid_rows {
    set point [snap_point $x $y]
    if {$point ne "" && $point ni $points} { lappend points $point }
  }
}

# Free stretches of each row: the rows less the fixed cells and the
# registers held at their pins.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set taken [dict create]
proc take {inst} {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} { dict lappend ::taken $y [list [$box xMin] [$box xMax]] }
}
set held [dict create]
foreach inst [concat $capture_registers $port_registers] { dict set held [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} || [dict exists $held [$inst getName]]} { take $inst }
}

proc fits {y x width} {
  if {![dict exists $::row_spans $y]} { return "" }
  foreach span [dict get $::row_spans $y] {
    lassign $span x0 x1 orient
    if {$x < $x0 || $x + $width > $x1} { continue }
    if {[dict exists $::taken $y]} {
      foreach item [dict get $::taken $y] {
        lassign $item t0 t1
        if {$x < $t1 && $x + $width > $t0} { return "" }
      }
    }
    return $orient
  }
  return ""
}

# Each row of a cluster searches the sites near its column, and the cluster
# moves a row at a time until every row fits.
proc place_cluster {x y rows} {
  set count [llength $rows]
  set target [expr {$y - $count * $::row_height / 2}]
  set base [lsearch -sorted -integer -bisect $::row_ys $target]
  if {$base < 0} { set base 0 }
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set first [expr {$base + $step}]
    if {$first < 0 || $first + $count > [llength $::row_ys]} { continue }
    set placed {}
    foreach cells $rows index [lsearch -all $rows *] {
      set row_y [lindex $::row_ys [expr {$first + $index}]]
      if {$index > 0 && $row_y != [lindex $placed end 1] + $::row_height} { set placed {}; break }
      set width 0
      foreach cell $cells { incr width [expr {$cell eq "-" ? $::site_width : [[$::db findMaster sky130_fd_sc_hd__$cell] getWidth]}] }
      set origin [$::core xMin]
      set start [expr {$origin + round(($x - $width / 2.0 - $origin) / $::site_width) * $::site_width}]
      set found ""
      for {set shift 0} {$shift <= 40} {incr shift} {
        foreach try [lsort -unique [list [expr {$start + $shift * $::site_width}] [expr {$start - $shift * $::site_width}]]] {
          set orient [fits $row_y $try $width]
          if {$orient ne ""} { set found [list $try $row_y $orient $cells]; break }
        }
        if {$found ne ""} { break }
      }
      if {$found eq ""} { set placed {}; break }
      lappend placed $found
    }
    if {[llength $placed] == $count} { return $placed }
  }
  return ""
}

set clusters 0
set spare_area 0
set spare_flops 0
set report {}
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
  lassign $point x y
  set rows $spare_rows
  set flop [expr {$clusters % $spare_flop_every == 0}]
  if {$flop} { lappend rows $spare_flop_row }
  set placed [place_cluster $x $y $rows]
  if {$placed eq ""} { error [format "place: no room for a spare cluster at %.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
  set name [format "spare_%03d" $clusters]
  set low [odb::dbNet_create $block ${name}_lo]
  set nets [list $low]
  if {$flop} { lappend nets [set high [odb::dbNet_create $block ${name}_hi]] }
  set cells {}
  foreach item $placed {
    lassign $item cell_x row_y orient row
    foreach cell $row {
      if {$cell eq "-"} { incr cell_x $site_width; continue }
      set cell_name ${name}_$cell
      for {set copy 2} {[$block findInst $cell_name] ne "NULL"} {incr copy} { set cell_name ${name}_${cell}_$copy }
      set master [$db findMaster sky130_fd_sc_hd__$cell]
      set inst [odb::dbInst_create $block $master $cell_name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      take $inst
      incr cell_x [$master getWidth]
      incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {$is_flop} { incr spare_flops }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} { continue }
      if {$pin eq "HI" && $flop} { $iterm connect $high }
      if {$pin eq "LO"} { $iterm connect $low }
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
      $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
    }
  }
  foreach inst $cells { if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 } }
  foreach net $nets { $net setDoNotTouch 1 }
  lappend report [format "%s %9.2f %9.2f %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$flop ? "flop" : "-"}]]
  incr clusters
}
global_connect
set handle [open $reports/spares.rpt w]
puts $handle [join $report \n]
close $handle
puts [format "place: %d spare clusters with %d flops, %.0f um2, column pitch %.2f um, %d columns by %d rows" \
  $clusters $spare_flops [expr {$spare_area / double($dbu) / $dbu}] [expr {$pitch / double($dbu)}] [llength $columns] [llength $grid_rows]]
stage_time "spare cells" $start

# DETAILED PLACEMENT
set start [clock milliseconds]
# conb_1 and and2_0 break the implant spacing (npc.2) beside some cells when
# they abut, so each keeps one site free on either side.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement
stage_time "detailed placement" $start

# Every pin, the macros' among them, must have a way in for the router.
pin_access
check_power_grid -net VDD
check_power_grid -net VSS

# PLACED TIMING
# Ideal clocks at the slow corner, with the SDC's derates and uncertainty.
# Endpoints are grouped by the unit that holds them.
estimate_parasitics -placement
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^([A-Za-z_]+)(\\\[[0-9]+\\\])?\.} [$inst getName] -> unit]} { dict set units $unit 1 }
}
foreach unit [dict keys $units] {
  set pins [get_pins -quiet "${unit}*/D ${unit}*/SCD ${unit}*/DE ${unit}*/RESET_B ${unit}*/SET_B"]
  set macro_pins [get_pins -quiet "${unit}*/din0* ${unit}*/addr* ${unit}*/csb* ${unit}*/web* ${unit}*/wmask*"]
  set ends [concat $pins $macro_pins]
  if {[llength $ends] > 0} { group_path -name $unit -to $ends }
}
group_path -name ports -to [all_outputs]

report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -format end > $reports/placed_groups.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 3 > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
puts [read [set handle [open $reports/placed_groups.rpt]]]
close $handle

# UNIT CENTRES
# Mean place of the cells that carry a unit's name, which leaves out the
# logic that synthesis left unnamed.
set sums [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^(g_lane\\\[[0-9]+\\\]|u_[a-z]+)\.} [$inst getName] -> unit]} { continue }
  set unit [string map {\\ ""} $unit]
  if {![dict exists $sums $unit]} { dict set sums $unit {0 0 0} }
  lassign [dict get $sums $unit] count x y
  set box [$inst getBBox]
  dict set sums $unit [list [incr count] [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
}
dict for {unit sum} $sums {
  lassign $sum count x y
  if {$count >= 50} {
    puts [format "place: centre of %-10s %6d cells  x %7.1f y %7.1f" $unit $count \
      [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
  }
}

# CAPTURE REGISTER NETS
# The farthest logic load of each channelizer capture register, followed
# through the buffers that repair put in, and the slack of the register's
# output. The next flop of its scan chain does not count.
proc far_loads {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} { continue }
    set inst [$load getInst]
    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      set found [concat $found [far_loads [[$inst findITerm X] getNet]]]
    } else {
      lappend found $load
    }
  }
  return $found
}

set capture_nets {}
foreach register $capture_registers {
  if {![string match {u_chan.u_mac.*} [$register getName]]} { continue }
  set net [[$register findITerm Q] getNet]
  if {$net eq "NULL"} { continue }
  set from [$register getBBox]
  foreach load [far_loads $net] {
    set to [[$load getInst] getBBox]
    set length [expr {(abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])) / double($dbu)}]
    lappend capture_nets [list $length $register $load]
  }
}
foreach item [lrange [lsort -real -decreasing -index 0 $capture_nets] 0 2] {
  lassign $item length register load
  set pin [get_pins "[string map {\\ \\\\} [$register getName]]/Q"]
  puts [format "place: capture net %.0f um from %s to %s/%s, slack %.3f ns" $length [$register getName] \
    [[$load getInst] getName] [[$load getMTerm] getName] [get_property $pin slack_max]]
}

write_db $::env(ODB_OUT)
if {[info exists ::env(DEF_OUT)]} { write_def $::env(DEF_OUT) }

# CONGESTION
# A global route of the placed design only measures overflow. It is not saved.
set start [clock milliseconds]
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
stage_time "global route (congestion)" $start
