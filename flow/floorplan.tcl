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

# MACROS BY INSTANCE
proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

# Netlist names keep the escapes of their brackets, the settings do not.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ ""} [$inst getName]] $inst }
}

proc macro {name} {
  if {![dict exists $::macros $name]} { error "floorplan: no macro $name" }
  return [dict get $::macros $name]
}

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

# Try the four turned orientations and keep the one whose port-0 data pins
# face west and whose port-0 control pins face the band.
proc turn {inst control_side} {
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    if {[pin_side $inst {din0[0]}] eq "W" && [pin_side $inst csb0] eq $control_side} {
      return $orient
    }
  }
  error "floorplan: no turned orientation of [$inst getName] puts its control pins $control_side"
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-6s x %8.2f..%8.2f y %8.2f..%8.2f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}

set placed {}
foreach name [concat $south_slots $north_slots [dict keys $band_slots]] {
  if {$name in $placed} { error "floorplan: $name has two slots" }
  macro $name
  lappend placed $name
}
if {[llength $placed] != [dict size $macros]} {
  error "floorplan: [expr {[dict size $macros] - [llength $placed]}] macros without a slot"
}

# TIERS
# Five turned macros along each edge of the core, the east slot flush with the
# core's east edge. Slot edges follow the 512 x 32 macros, so the channels of
# both tiers line up and the narrower 256 x 32 macro keeps the wider gap east.
set long_master [[macro [lindex $south_slots 0]] getMaster]
set slot_width [microns [$long_master getHeight]]
set slot_x {}
set x [expr {$core_x1 - $slot_width}]
foreach name $south_slots {
  set slot_x [linsert $slot_x 0 $x]
  set x [expr {$x - $data_channel - $slot_width}]
}

# A tier moves inward from the core edge to the nearest top edge 0.8 um above
# a multiple of 6.9 um. The halo keeps that sliver free of rows.
proc depth {inst} { return [microns [[$inst getMaster] getWidth]] }
set tiers [dict create south {} north {}]
foreach name $south_slots x $slot_x {
  set inst [macro $name]
  set top [expr {ceil(($core_y0 + [depth $inst] - $edge_offset) / $edge_grid - 1e-6) * $edge_grid + $edge_offset}]
  place $inst $x [expr {$top - [depth $inst]}] [turn $inst N]
  dict lappend tiers south $inst
}
set north_top [expr {floor(($core_y1 - $edge_offset) / $edge_grid + 1e-6) * $edge_grid + $edge_offset}]
foreach name $north_slots x $slot_x {
  set inst [macro $name]
  place $inst $x [expr {$north_top - [depth $inst]}] [turn $inst S]
  dict lappend tiers north $inst
}
set band_y0 [microns [tcl::mathfunc::max {*}[lmap inst [dict get $tiers south] {[$inst getBBox] yMax}]]]
set band_y1 [microns [tcl::mathfunc::min {*}[lmap inst [dict get $tiers north] {[$inst getBBox] yMin}]]]
puts [format "floorplan: band y %.2f..%.2f (%.2f um between tiers), tiers from x %.2f" \
  $band_y0 $band_y1 [expr {$band_y1 - $band_y0}] [lindex $slot_x 0]]

# BAND MEMORY
# The power memory uses both ports, so it stands unturned in the middle of
# the band, port-0 pins facing south and port-1 read data north, centred on a
# slot or on the channel east of one.
dict for {name where} $band_slots {
  lassign $where kind index
  set inst [macro $name]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set slot [lindex $slot_x [expr {$index - 1}]]
  set middle [expr {$kind eq "slot" ? $slot + $slot_width / 2 : $slot + $slot_width + $data_channel / 2}]
  set top [expr {($band_y0 + $band_y1 + $height) / 2}]
  set top [expr {round(($top - $edge_offset) / $edge_grid) * $edge_grid + $edge_offset}]
  place $inst [expr {$middle - $width / 2}] [expr {$top - $height}] R0
}

# ROWS, HALOS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# CHANNELS
# Each channel between two tier macros holds a soft blockage from the core
# edge to 20 um into the band. Logic that global placement put in a channel
# was reached only around a macro: a lane's phase adder stood 470 um from
# its register across N1. The capture registers are placed there by hand,
# and repair may still put buffers there.
set mouths {}
dict for {tier row} $tiers {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {$tier eq "south"} {
      set y0 [$core yMin]
      set y1 [expr {[[$east getBBox] yMax] + [um $halo]}]
    } else {
      set y0 [expr {[[$east getBBox] yMin] - [um $halo]}]
      set y1 [$core yMax]
    }
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    lappend mouths [list $tier $x0 $x1]
    puts [format "floorplan: channel %s x %.2f..%.2f y %.2f..%.2f" $tier \
      [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
  }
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
