# Run in openroad with QT_QPA_PLATFORM=offscreen. It reads a DEF, since
# openroad cannot read the router's database. Highlights need the GUI, so
# the units are coloured only under openroad -gui.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(BUILD_DIR)/macro/*.lef] { read_lef $lef }
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(BUILD_DIR)/buea_crx.png"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]

# UNITS
# Highlight groups by the first name of the instance path: green and dark
# green lanes, yellow channelizer, cyan excision, magenta range compression,
# red output FIFO, purple ring, map, settings, scheduler and ADC port, blue
# spare clusters. Cells that synthesis left unnamed stay grey.
set unit_groups {
  {^spare_} 7
  {^g_lane\[[024]\]\.} 0
  {^g_lane\[[135]\]\.} 5
  {^u_chan\.} 1
  {^u_exc\.} 2
  {^u_range\.} 3
  {^u_fifo\.} 4
  {^u_(ring|map|cfg|sched|adc)\.} 6
}
if {[gui::enabled]} {
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern group} $unit_groups {
      if {[regexp $pattern $name]} {
        gui::highlight_inst [$inst getName] $group
        break
      }
    }
  }
}

# VIEW
# Cells are drawn one by one only in the detailed view, and the supply rails
# would cover them.
save_image -area $area -width $width \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  $picture

# ESTIMATED CONGESTION
# The RUDY map comes from the placed nets' boxes alone. Its values go to a
# CSV beside the picture.
if {[info exists ::env(CONGESTION_PICTURE)]} {
  if {[gui::enabled]} { gui::clear_highlights -1 }
  save_image -area $area -width $width \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {Instances/StdCells/Sequential false} \
    -display_option {Instances/StdCells/Combinational false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(CONGESTION_PICTURE)
  gui::dump_heatmap RUDY [file rootname $::env(CONGESTION_PICTURE)].csv
}
