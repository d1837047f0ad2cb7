source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]                ;# shift paths stay timed, as at the clock tree
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_thread_count $threads

set block [ord::get_db_block]
set reports $build_dir/reports
set rules $platform_dir/rcx_patterns.rules
set fillers {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

proc worst {side} {
  set worst 1e9
  foreach corner [dict keys $::corners] {
    with_output_to_variable text { report_checks -scenes $corner -path_delay $side -digits 3 }
    foreach {all value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] { set worst [expr {min($worst, $value)}] }
  }
  if {$worst == 1e9} { error "eco: no $side path" }
  return $worst
}

# Signoff's own parasitics, where a run of it left them, else the flow's
# extraction. They describe the routed database only if signoff read the DEF
# that routing wrote with it, not one that an earlier round rewrote (which
# leaves the file eco_rewrote beside it).
set spef_dir [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
set final_def $build_dir/buea_crx.def
set rewritten $build_dir/eco_rewrote
set spef_usable [expr {$spef_dir ne "" && [file exists $spef_dir/$slow_corner.spef] && ![file exists $rewritten]
  && [file mtime $spef_dir/$slow_corner.spef] > [file mtime $final_def]}]
if {$spef_usable} {
  foreach corner [dict keys $corners] {
    if {![file exists $spef_dir/$corner.spef]} { error "eco: no $corner.spef in $spef_dir" }
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  puts "eco: timing with the parasitics in $spef_dir"
} else {
  extract_parasitics -for_timing -ext_model_file $rules
}
set setup [worst max]
set hold [worst min]
puts [format "eco: routed worst setup %.3f ns, worst hold %.3f ns" $setup $hold]

# ROUND
# Only a miss starts a round. Cells that stand keep their places, and the
# nets whose pins moved or changed are routed again.
if {$setup < 0 || $hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} { repair_timing -setup -skip_last_gasp }
  if {$hold < 0} { repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2 }
  foreach inst [$block getInsts] { if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED } }
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus PLACED
      if {[dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} { continue }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  filler_placement $fillers
  global_connect
  check_placement
  write_def $final_def
  write_verilog $build_dir/buea_crx.v
  close [open $rewritten w]
  extract_parasitics -for_timing -ext_model_file $rules
  puts [format "eco: after the round, worst setup %.3f ns, worst hold %.3f ns" [worst max] [worst min]]
} else {
  puts "eco: nothing misses, the routed design stands"
}

write_db $::env(ODB_OUT)
