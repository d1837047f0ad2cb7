# Run in openroad -gui with QT_QPA_PLATFORM=offscreen, on the ECO's DEF.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(BUILD_DIR)/macro/*.lef] { read_lef $lef }
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# UNITS AND CHANGE
# Units as in the release pictures: green and dark green lanes, yellow
# channelizer, cyan excision, magenta range compression, red output FIFO,
# purple ring, map, settings, scheduler and ADC port. Only the spares in
# use are blue; the unused ones stay grey.
set handle [open $::env(ROUTE_NETS)]
set rerouted [split [string trim [read $handle]] \n]
close $handle
set used {}
foreach name $rerouted {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [[$iterm getInst] getName]
    if {[string match spare_* $inst] && ![string match *conb* $inst]} { dict set used $inst 1 }
  }
}
set unit_groups {
  {^g_lane\[[024]\]\.} 0
  {^g_lane\[[135]\]\.} 5
  {^u_chan\.} 1
  {^u_exc\.} 2
  {^u_range\.} 3
  {^u_fifo\.} 4
  {^u_(ring|map|cfg|sched|adc)\.} 6
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match spare_* $name]} {
    if {[dict exists $used [$inst getName]]} { gui::highlight_inst [$inst getName] 7 }
    continue
  }
  foreach {pattern group} $unit_groups {
    if {[regexp $pattern $name]} {
      gui::highlight_inst [$inst getName] $group
      break
    }
  }
}

save_image -area $area -width 900 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)

