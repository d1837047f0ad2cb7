source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $::env(ODB_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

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

# MACROS
set macros {}
set tier_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  if {[[$inst getMaster] getName] eq [lindex $sram_masters 0]} { lappend tier_macros $inst }
}
set west_edge [microns [tcl::mathfunc::min {*}[lmap inst $tier_macros {[$inst getBBox] xMin}]]]
set slot_width [microns [tcl::mathfunc::max {*}[lmap inst $tier_macros {[$inst getBBox] dx}]]]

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

# met5 straps run over the whole core, the macros included, and end at the
# die edges.
set met5_width 3.2
set met5_pitch 54.4
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset [expr {$met5_pitch / 2}] -extend_to_boundary

# MACRO GRIDS
# Every macro stands upright, so its met4 supply stripes run north to south
# along its west and east edges and the met5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
pdngen -dont_add_pins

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
