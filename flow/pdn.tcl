source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $::env(ODB_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

# MACROS AND THEIR STRIPES
# A turned macro's met4 supply stripes run east to west. Their rows are read
# from the placed pins, so each tier gets straps exactly over them.
proc pin_boxes {inst pin} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "met4"} { continue }
      set box [$shape getBox]
      $transform apply $box
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set macros {}
set turned {}
set stripe_rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} { continue }
  lappend turned $inst
  foreach pin {vccd1 vssd1} {
    foreach box [pin_boxes $inst $pin] {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 > $y1 - $y0} { dict lappend stripe_rows "$pin $y0 $y1" [list $x0 $x1] }
    }
  }
}

# TIERS AND BAND
set south {}
set north {}
foreach inst $turned {
  if {[[$inst getBBox] yMin] < [$die yCenter]} { lappend south $inst } else { lappend north $inst }
}
set band_y0 [microns [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]]
set band_y1 [microns [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]]
set west_edge [microns [tcl::mathfunc::min {*}[lmap inst $turned {[$inst getBBox] xMin}]]]
set slot_width [microns [tcl::mathfunc::max {*}[lmap inst $turned {[$inst getBBox] dx}]]]

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# The met4 pitch divides the slot pitch, so one pair stands in the middle of
# every channel, whose 20 um of rows would else have rails that reach no strap.
set met4_width 1.6
set met4_gap 4.0
set met4_pitch [expr {($slot_width + $data_channel) / $met4_pairs_per_slot}]
set anchor [expr {$west_edge - $data_channel / 2 - $met4_width / 2 - $met4_gap / 2}]
set met4_offset [expr {fmod($anchor - [microns [$core xMin]], $met4_pitch)}]
add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_gap \
  -pitch $met4_pitch -offset $met4_offset -extend_to_boundary

# met5 straps cover the band only. Over the tiers they would meet no macro
# pin and crowd the tier straps below, which feed the tiers and the west strip
# beside them.
set met5_width 3.2
set met5_pitch 54.4
set band_y0 [expr {$band_y0 + $halo}]
set band_y1 [expr {$band_y1 - $halo}]
# Each pitch holds a VDD and a VSS strap half a pitch apart, so the count
# leaves room for the second. On 740 rows a count of whole pitches put the
# last VSS strap 0.9 um from the north tier's VSS strap.
set band_straps [expr {int(($band_y1 - $band_y0 - $met5_width - $met5_pitch / 2) / $met5_pitch) + 1}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset [expr {$band_y0 + $met5_width / 2 - [microns [$core yMin]]}] -number_of_straps $band_straps \
  -extend_to_boundary

# MACRO GRIDS
# Only the unturned power memory joins a macro grid, where the band straps
# cross its upright met4 stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
pdngen -dont_add_pins

# TIER STRAPS
# The stripe pairs of a turned macro lie 1.66 um apart, closer than pdngen
# lets two straps of different nets stand, so these straps and their vias are
# drawn here. Each strap is 1.6 um over its stripe and widened by 6.4 um away
# from its partner (VSS outward, VDD inward).
set tech [[ord::get_db] getTech]
set met5 [$tech findLayer met5]
set via [$tech findVia M4M5_PR]
set strap_extra [um 6.4]
set half_width [um 0.8]
set cut_pitch [um 4.8]
set cut_margin [um 0.6]

proc add_cuts {swire x0 y0 x1 y1} {
  set x0 [expr {$x0 + $::cut_margin}]
  set x1 [expr {$x1 - $::cut_margin}]
  set y0 [expr {$y0 + $::cut_margin}]
  set y1 [expr {$y1 - $::cut_margin}]
  if {$x1 < $x0 || $y1 < $y0} { return 0 }
  set x_pitch [expr {$::cut_pitch / 3}]
  set count 0
  for {set y [expr {($y0 + $y1) / 2}]} {$y <= $y1} {incr y $::cut_pitch} {
    for {set x $x0} {$x <= $x1} {incr x [expr {$x1 - $x0 > $::cut_pitch ? $::cut_pitch : $x_pitch}]} {
      odb::dbSBox_create $swire $::via [expr {round($x)}] [expr {round($y)}] STRIPE
      incr count
    }
  }
  return $count
}

dict for {row spans} $stripe_rows {
  lassign $row pin y0 y1
  set net [$block findNet [expr {$pin eq "vccd1" ? "VDD" : "VSS"}]]
  set partner [expr {$pin eq "vccd1" ? "vssd1" : "vccd1"}]
  set nearest ""
  dict for {other unused} $stripe_rows {
    lassign $other other_pin other_y0
    if {$other_pin ne $partner} { continue }
    if {$nearest eq "" || abs($other_y0 - $y0) < abs($nearest - $y0)} { set nearest $other_y0 }
  }
  set centre [expr {($y0 + $y1) / 2}]
  set bottom [expr {$centre - $half_width}]
  set top [expr {$centre + $half_width}]
  if {$nearest > $y0} { incr bottom -$strap_extra } else { incr top $strap_extra }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $met5 [$die xMin] $bottom [$die xMax] $top STRIPE
  set cuts 0
  foreach span $spans {
    incr cuts [add_cuts $swire [lindex $span 0] $y0 [lindex $span 1] $y1]
  }
  foreach other [$net getSWires] {
    foreach sbox [$other getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4" ||
        [$sbox getDY] < [$sbox getDX]} { continue }
      if {[$sbox yMin] < $bottom && [$sbox yMax] > $top} {
        incr cuts [add_cuts $swire [$sbox xMin] $bottom [$sbox xMax] $top]
      }
    }
  }
  puts [format "pdn: %s strap y %.2f..%.2f with %d cuts" [$net getName] [microns $bottom] [microns $top] $cuts]
}

global_connect

# SUPPLY PINS
# The chip's ring meets the straps at the die edge, so only the met5 ends there
# become pins and signoff feeds the grid where the chip will.
set pin_depth [um 2.0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  set ends 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} { continue }
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_depth}] \
                            [expr {[$die xMax] - $pin_depth}] [$die xMax]] {
        if {[$sbox xMin] <= $x0 && [$sbox xMax] >= $x1} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$sbox getTechLayer] $x0 [$sbox yMin] $x1 [$sbox yMax]
          $bpin setPlacementStatus FIRM
          incr ends
        }
      }
    }
  }
  puts "pdn: $name fed at $ends strap ends"
  if {$ends == 0} { error "pdn: $name reaches no die edge on met5" }
}

# MACRO SUPPLY CHECK
# A supply pin counts as joined when a via of its net lands on its met4.
set failures 0
foreach inst $macros {
  foreach {pin name} {vccd1 VDD vssd1 VSS} {
    set net [[$inst findITerm $pin] getNet]
    set vias 0
    if {$net ne "NULL" && [$net getName] eq $name} {
      set boxes [pin_boxes $inst $pin]
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} { continue }
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
              incr vias
              break
            }
          }
        }
      }
    }
    puts [format "pdn: %-42s %-6s %4d vias" [$inst getName] $pin $vias]
    if {$vias == 0} { incr failures }
  }
}
if {$failures > 0} { error "pdn: $failures macro supply pins are not joined to the grid" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(ODB_OUT)
if {[info exists ::env(DEF_OUT)]} { write_def $::env(DEF_OUT) }
