source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $::env(ODB_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each flop is rebuilt as its scan twin of the same drive where the library
# has one, else of drive 1, and keeps its name and nets. SCD stays open until
# the chains are stitched after the first global placement.
set swapped [dict create]
set count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $master_name -> type drive]} { continue }
  if {![dict exists $scan_twins $type]} {
    if {[regexp {^(e?df|dl[xr])} $type]} { error "scan_swap: no scan twin for $master_name ([$inst getName])" }
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $type]_$drive]
  if {$twin eq "NULL"} { set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $type]_1] }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin scan_swap_[incr count]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict incr swapped "$master_name -> [$twin getName]"
}

dict for {pair number} $swapped { puts [format "scan_swap: %6d %s" $number $pair] }
puts "scan_swap: $count flops"
if {$count == 0} { error "scan_swap: no flop found" }

global_connect
write_db $::env(ODB_OUT)
if {[info exists ::env(DEF_OUT)]} { write_def $::env(DEF_OUT) }
