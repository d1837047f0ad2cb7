source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_views
read_verilog $::env(NETLIST)
link_design buea_crx
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# MEMORIES BY KIND
proc memories {kind} {
  lassign [dict get $::memory_kinds $kind] pattern master
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] { lappend found [$::block findInst $name] }
  return $found
}

proc um {value} { return [expr {round($value * $::dbu)}] }

proc pin_side {inst pin} {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distance [dict create \
    W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
    S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# Try the four upright orientations and keep the one whose port-0 data pins
# face the band and whose port-0 control pins face west.
proc upright {inst data_side} {
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
  foreach orient {R0 MX MY R180} {
    $inst setOrient $orient
    if {[pin_side $inst {din0[0]}] eq $data_side && [pin_side $inst csb0] eq "W"} {
      return $orient
    }
  }
  error "floorplan: no orientation of [$inst getName] puts its data pins $data_side"
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-6s x %8.2f..%8.2f y %8.2f..%8.2f" [$inst getName] $orient \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] \
    [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set pools [dict create]
foreach kind [dict keys $memory_kinds] { dict set pools $kind [memories $kind] }
proc take {kind} {
  set pool [dict get $::pools $kind]
  if {[llength $pool] == 0} { error "floorplan: no $kind memory left for a slot" }
  dict set ::pools $kind [lrange $pool 1 end]
  return [lindex $pool 0]
}

# TIERS
# Three upright 32 x 512 macros along each edge of the core, the east slot
# flush with the core's east edge and the port-0 data edge toward the band.
set long_master [[lindex [memories range] 0] getMaster]
set slot_width [expr {[$long_master getWidth] / double($dbu)}]
set tier_depth [expr {[$long_master getHeight] / double($dbu)}]
set slot_x {}
set x [expr {$core_x1 - $slot_width}]
foreach slot $south_slots {
  set slot_x [linsert $slot_x 0 $x]
  set x [expr {$x - $data_channel - $slot_width}]
}

# A tier moves inward from the core edge to the nearest top edge 0.8 um above
# a multiple of 6.9 um. The halo keeps that sliver free of rows.
set south_top [expr {ceil(($core_y0 + $tier_depth - $edge_offset) / $edge_grid - 1e-6) * $edge_grid + $edge_offset}]
set south_y [expr {$south_top - $tier_depth}]
set north_top [expr {floor(($core_y1 - $edge_offset) / $edge_grid + 1e-6) * $edge_grid + $edge_offset}]
set north_y [expr {$north_top - $tier_depth}]
set tiers [dict create south {} north {}]
foreach kind $south_slots x $slot_x {
  set inst [take $kind]
  place $inst $x $south_y [upright $inst N]
  dict lappend tiers south $inst
}
foreach kind $north_slots x $slot_x {
  set inst [take $kind]
  place $inst $x $north_y [upright $inst S]
  dict lappend tiers north $inst
}
set band_y0 $south_top
set band_y1 $north_y
puts [format "floorplan: band y %.2f..%.2f (%.2f um between tiers), tiers from x %.2f" \
  $band_y0 $band_y1 [expr {$band_y1 - $band_y0}] [lindex $slot_x 0]]

# BAND MEMORIES
# Both stand unturned in the middle of the band, each under its slot, with
# their top edges on the 6.9 um rule.
foreach {kind alignment} $band_slots {
  lassign $alignment slot align
  set inst [take $kind]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [lindex $slot_x $slot]
  if {$align eq "centre"} { set x [expr {$x + ($slot_width - $width) / 2}] }
  set top [expr {($band_y0 + $band_y1 + $height) / 2}]
  set top [expr {round(($top - $edge_offset) / $edge_grid) * $edge_grid + $edge_offset}]
  place $inst $x [expr {$top - $height}] R0
}

dict for {kind pool} $pools {
  if {[llength $pool] > 0} { error "floorplan: $kind memories without a slot: [llength $pool]" }
}

# ROWS, HALOS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the stretch between the east
# macro's port-0 control pin nearest the band and 20 um into the band, where
# every route out of the channel meets.
set mouths {}
dict for {tier row} $tiers {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set edge [expr {$tier eq "south" ? [[$east getBBox] yMax] : [[$east getBBox] yMin]}]
    set pin_ys {}
    foreach iterm [$east getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp {^[a-z]+0(\[|$)} $name] && [pin_side $east $name] eq "W"} {
        set pin_box [$iterm getBBox]
        lappend pin_ys [$pin_box yMin] [$pin_box yMax]
      }
    }
    set pin_ys [lsort -integer $pin_ys]
    if {$tier eq "south"} {
      set y0 [lindex $pin_ys end]
      set y1 [expr {$edge + [um $halo]}]
    } else {
      set y0 [expr {$edge - [um $halo]}]
      set y1 [lindex $pin_ys 0]
    }
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    lappend mouths [list $tier $x0 $x1]
    puts [format "floorplan: mouth %s x %.2f..%.2f y %.2f..%.2f" $tier \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# BAND GAP
# Every net between the south and north halves of the band east of the
# middle passes the gap between the two band memories, where the FFT also
# sits. A soft blockage over the middle half of the gap keeps global
# placement to half of its rows, so that the routes through it find tracks.
# The tap cells under it rule out a blockage with a density limit.
set band_memories [lsort -real -index 1 [lmap inst [concat [memories coef] [memories power]] {
  list $inst [expr {[[$inst getBBox] xMin] / double($dbu)}]
}]]
foreach west [lrange $band_memories 0 end-1] east [lrange $band_memories 1 end] {
  set west_box [[lindex $west 0] getBBox]
  set east_box [[lindex $east 0] getBBox]
  set quarter [expr {([$east_box xMin] - [$west_box xMax]) / 4}]
  set x0 [expr {[$west_box xMax] + $quarter}]
  set x1 [expr {[$east_box xMin] - $quarter}]
  set y0 [expr {min([$west_box yMin], [$east_box yMin]) - [um [expr {3 * $halo}]]}]
  set y1 [expr {max([$west_box yMax], [$east_box yMax]) + [um [expr {3 * $halo}]]}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "floorplan: band gap blockage x %.2f..%.2f y %.2f..%.2f" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# PINS
# Each pin stands on a track of its edge's layer. Its place follows from the
# port lists alone: every bus in bit order, every group contiguous at a pitch
# of pin_pitch tracks, groups pin_group_gap tracks apart. One anchor per edge
# sets where the run of groups lies.
set tech [ord::get_db_tech]
set edge_layers {west {met3 y} east {met3 y} south {met2 x} north {met2 x}}

proc edge_tracks {edge} {
  lassign [dict get $::edge_layers $edge] layer axis
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  return [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
}

# Track offsets of every pin of a run of groups, from its first pin.
proc pin_run {groups} {
  set run {}
  set offset 0
  foreach ports $groups {
    foreach port $ports {
      lappend run $port $offset
      incr offset $::pin_pitch
    }
    incr offset [expr {$::pin_group_gap - $::pin_pitch}]
  }
  return $run
}

# Places a run so that the pin offset ANCHOR falls on the track nearest to
# POSITION (um along the edge).
proc place_run {edge run anchor position} {
  lassign [dict get $::edge_layers $edge] layer axis
  set tracks [edge_tracks $edge]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set nearest [expr {round(([um $position] - [lindex $tracks 0]) / double($step))}]
  set first [expr {round($nearest - $anchor)}]
  foreach {port offset} $run {
    set index [expr {$first + $offset}]
    if {$index < 0 || $index >= [llength $tracks]} { error "floorplan: $port falls off the $edge edge" }
    set along [expr {[lindex $tracks $index] / double($::dbu)}]
    set location [dict get [list west [list 0 $along] east [list $::die_width $along] \
      south [list $along 0] north [list $along $::die_height]] $edge]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
  lassign [lrange $run 0 1] first_port
  puts [format "floorplan: %-5s pins %s to %s, %d pins" $edge $first_port [lindex $run end-1] [expr {[llength $run] / 2}]]
}

proc offset_of {run port} {
  return [dict get $run $port]
}

proc middle_of {run ports} {
  return [expr {([offset_of $run [lindex $ports 0]] + [offset_of $run [lindex $ports end]]) / 2.0}]
}

# West: clk_smp stays at the middle of the edge, where the clock tree's two
# trunks start. The ADC outputs lie south of it and the inputs north.
set west_groups [lmap {name names} [dict get $pin_groups west] {group_ports $names}]
set west_run [pin_run $west_groups]
place_run west $west_run [offset_of $west_run clk_smp] [expr {$die_height / 2}]

# East: the range output faces the output FIFO and the east end of range
# compression, which fill the south half of the band by the east edge. Its
# group is centred on that half, and the ring group lies next to it on the
# south, toward the ring interface.
set east_groups [dict create {*}[dict get $pin_groups east]]
set east_run [pin_run [lmap {name names} [dict get $pin_groups east] {group_ports $names}]]
set range_ports [group_ports [dict get $east_groups range]]
place_run east $east_run [middle_of $east_run $range_ports] [expr {(3 * $band_y0 + $band_y1) / 4}]

# North: the pulse per second in the middle of the west channel's mouth.
proc mouth_middle {tier index} {
  lassign [lindex [lsearch -all -inline -index 0 $::mouths $tier] $index] tier x0 x1
  return [expr {($x0 + $x1) / 2.0 / $::dbu}]
}
set north_run [pin_run [lmap {name names} [dict get $pin_groups north] {group_ports $names}]]
place_run north $north_run [middle_of $north_run [lmap {port offset} $north_run {set port}]] [mouth_middle north 0]

# South: each mouth takes the chains of its half of the die, each chain's
# scan_in and scan_out side by side in chain order, so that a chain's ends
# stay near its stretch of flops. scan_en and test_mode lead the west mouth.
set south_mouths [llength [lsearch -all -index 0 $mouths south]]
set chains_per_mouth [expr {$scan_chains / $south_mouths}]
for {set mouth 0} {$mouth < $south_mouths} {incr mouth} {
  set ports [expr {$mouth == 0 ? [group_ports $scan_controls] : {}}]
  for {set chain [expr {$mouth * $chains_per_mouth}]} {$chain < ($mouth + 1) * $chains_per_mouth} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set run [pin_run [list $ports]]
  place_run south $run [middle_of $run $ports] [mouth_middle south $mouth]
}

set unplaced [lmap bterm [$block getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE" ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced] > 0} { error "floorplan: ports without a place: $unplaced" }

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# AREA
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *tapvpwrvgnd* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
puts [format "floorplan: netlist cell area %.0f um2" [expr {$cell_area / $dbu / $dbu}]]

write_db $::env(ODB_OUT)
if {[info exists ::env(DEF_OUT)]} { write_def $::env(DEF_OUT) }
