source [file join [file dirname [info script]] .. flow settings.tcl]

# SCRATCH SESSION
# The patched layout is read from its DEF. Every net that the change leaves
# alone becomes special wiring with its shapes as they stand, so the router
# can neither move nor rip it, and only the nets of the list are routed.
read_views
read_def $::env(DEF_IN)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $threads

set handle [open $::env(ROUTE_NETS)]
set route [split [string trim [read $handle]] \n]
close $handle
set routed [dict create]
foreach name $route {
  if {[$block findNet $name] eq "NULL"} { error "eco: no net $name to route" }
  dict set routed $name 1
}

# The held copies of the clock_top nets are widened on met3 and met4 by the
# rule's extra spacing, so that a new wire keeps the spacing that the tree
# was built with.
set extra [dict create]
foreach rule [$block getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set spacing [$layer_rule getSpacing]
    if {$spacing > [$layer getSpacing]} {
      dict set extra [$rule getName] [$layer getName] [expr {$spacing - [$layer getSpacing]}]
    }
  }
}

set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set widen [dict create]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [dict exists $extra [$rule getName]]} { set widen [dict get $extra [$rule getName]] }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      set grow [expr {[dict exists $widen [$layer getName]] ? [dict get $widen [$layer getName]] : 0}]
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $swire
}
puts "eco: [llength $held] nets held as special wiring, $shapes shapes, [llength $route] nets to route"

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -verbose
detailed_route -output_drc $::env(DRC_OUT) -verbose 1

# ANTENNAS
# No diode can be added in a metal-only change. A violation is reported
# here, ahead of the splice, and mended by spacing repeaters in the list.
check_antennas -report_file $::env(ANTENNA_OUT)

# Only the routed nets are taken from this session, so the held copies go
# before the DEF is written.
foreach swire $held { odb::dbSWire_destroy $swire }
write_def $::env(DEF_OUT)
