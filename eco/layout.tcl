source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] apply.tcl]
source $::env(CONNECTIONS)

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONNECTIONS
set changed [apply_connections $connections]
set spares {}
foreach item $connections {
  set cell [lindex $item 0]
  if {[string match spare_* $cell] && $cell ni $spares} { lappend spares $cell }
}

# FREED NETS
# The spares' outputs were open, so other nets were free to pass over their
# pins. A held net with met1 within 1 um of a used spare pin is routed
# again, since the new net may need that room to reach the pin.
set margin $dbu
set boxes {}
foreach cell $spares {
  foreach iterm [[$block findInst $cell] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc touches {x0 y0 x1 y1} {
  foreach box $::boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} { return 1 }
  }
  return 0
}

proc met1_near {wire} {
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[[$via getBottomLayer] getName] ne "met1" && [[$via getTopLayer] getName] ne "met1"} { continue }
    } elseif {[[$shape getTechLayer] getName] ne "met1"} {
      continue
    }
    if {[touches [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { return 1 }
  }
  return 0
}

lassign {1e12 1e12 -1e12 -1e12} reach_x0 reach_y0 reach_x1 reach_y1
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set reach_x0 [expr {min($reach_x0, $x0)}]; set reach_y0 [expr {min($reach_y0, $y0)}]
  set reach_x1 [expr {max($reach_x1, $x1)}]; set reach_y1 [expr {max($reach_y1, $y1)}]
}
set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set box [$wire getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 > $reach_x1 || $x1 < $reach_x0 || $y0 > $reach_y1 || $y1 < $reach_y0} { continue }
  if {[met1_near $wire]} { lappend freed [$net getName] }
}

# Every changed or freed net loses its wiring and is routed again in the
# scratch session.
set route {}
foreach name [concat $changed $freed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend route $name }
}
set handle [open $::env(ROUTE_OUT) w]
puts $handle [join [lsort $route] \n]
close $handle
puts "eco: [llength $spares] spares used, [llength $connections] connections"
puts "eco: [llength $changed] changed nets, [llength $freed] freed nets, [llength $route] to route"
foreach name [lsort $freed] { puts "eco: freed $name" }
foreach name [lsort $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { puts "eco: changed $name keeps [llength [$net getITerms]] pin" }
}

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
