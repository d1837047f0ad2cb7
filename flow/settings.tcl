# KIT AND VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set build_dir $::env(BUILD_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The kit's SRAM views are copied at run time. The LEF gets an antenna gate
# area on every input, which it lacks, so that the router protects the pins.
# The Liberty loses its 0.04 ns slew limit on address and mask pins, which no
# cell meets and which stops repair_design; the SDC sets the limit instead.
file mkdir $build_dir/macro
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  set lef_copy $build_dir/macro/$master.lef
  set lib_copy $build_dir/macro/$master.lib
  if {![file exists $lef_copy]} {
    set text [read [set handle [open $sram_dir/lef/$master.lef]]]
    close $handle
    regsub -all {DIRECTION INPUT ;} $text "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;" text
    set handle [open $lef_copy w]
    puts -nonewline $handle $text
    close $handle
  }
  if {![file exists $lib_copy]} {
    set text [read [set handle [open $sram_dir/lib/${master}_TT_1p8V_25C.lib]]]
    close $handle
    regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
    set handle [open $lib_copy w]
    puts -nonewline $handle $text
    close $handle
  }
  lappend sram_lefs $lef_copy
  lappend sram_libs $lib_copy
}

proc read_views {} {
  foreach lef [concat $::tech_lef $::cell_lef $::sram_lefs] { read_lef $lef }
  foreach lib [concat $::slow_lib $::sram_libs] { read_liberty $lib }
}

# From the clock tree on, timing repair sees the slow and the fast corner.
# The SRAMs have a typical view only, which serves both.
set corners [dict create ss_100C_1v60 $slow_lib ff_n40C_1v95 $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

proc read_corner_views {} {
  define_corners {*}[dict keys $::corners]
  foreach lef [concat $::tech_lef $::cell_lef $::sram_lefs] { read_lef $lef }
  dict for {corner lib} $::corners {
    foreach file [concat $lib $::sram_libs] { read_liberty -corner $corner $file }
  }
}

# FLOORPLAN
# The die and the lane count are fixed together at RTL freeze (doc/floorplan.rst).
set die_width 2871.23
set die_height 2050.88                    ;# 744 rows, derived at release 2.1's RTL freeze
set core_margin 13.6                      ;# 5 rows, south tier 1.0 um over the core bottom
set halo 20.0
set data_channel 60.1
set edge_grid 6.9                         ;# SRAM top edges sit 0.8 above a multiple
set edge_offset 0.8
set met4_pairs_per_slot 12                ;# 39.72 um pitch, one pair mid-channel

# Tier slots from west to east, by macro instance, and the band memory with
# the place it is centred on: under a slot, or on the channel east of a slot.
set south_slots {
  u_range.g_buffer[0].u_buffer.u_macro
  u_range.g_buffer[1].u_buffer.u_macro
  u_chan.u_mac.g_line[0].u_line.u_macro
  u_chan.u_mac.g_line[1].u_line.u_macro
  u_range.g_buffer[4].u_buffer.u_macro
}
set north_slots {
  u_range.g_buffer[2].u_buffer.u_macro
  u_range.g_buffer[3].u_buffer.u_macro
  u_chan.u_mac.g_line[2].u_line.u_macro
  u_chan.u_mac.u_coef.u_macro
  u_range.g_buffer[5].u_buffer.u_macro
}
set band_slots {
  u_exc.u_power.u_macro {channel 4}
}

# PINS
# Port groups by edge, listed from the south end of the west and east edges
# and from the west end of the north edge. Each bus stands in bit order, bit 0
# first. The scan ports follow the chains, one group for each south mouth.
set pin_groups {
  west  {adc_out {adc_atten adc_blank} smp_clock {clk_smp} adc_in {rst_smp_n adc_data adc_ovr}}
  east  {ring {clk_ring rst_ring_n ring_in_data ring_in_valid ring_out_data ring_out_valid}
         range {clk_fab rst_fab_n rng_data rng_lane rng_last rng_valid rng_ready}}
  north {timing {pps_in}}
}
set scan_controls {scan_en test_mode}    ;# ahead of the first chain in the west mouth
set pin_pitch 2                          ;# tracks between pins of a group
set pin_group_gap 10                     ;# tracks between groups

# A port by name, or a bus as its bits in order, bit 0 first.
proc ports_of {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} { error "no port $name" }
  return [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
}

proc group_ports {names} {
  return [concat {*}[lmap name $names {ports_of $name}]]
}

# PLACEMENT AND ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.62
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# SPARE CELLS
# Each cluster is two abutted rows of gates, and every fourth cluster a third
# row with a scan flop of the design's own type. A free site stands on either
# side of the tie cell (npc.2). The grid pitch is a quarter of the tier slot
# pitch in both directions, and a grid point that falls in a macro's halo
# moves out of it when no more than spare_snap um away.
set spare_rows {
  {- conb_1 - mux2_2 xor2_1 a21oi_2}
  {o21ai_2 nand2_2 nor2_2 buf_4 inv_2 inv_2}
}
set spare_flop_row {sdfrtp_1}
set spare_flop_every 4
set spare_snap 30.0

# SCAN
set scan_chains 16
set scan_domains {clk_smp 14 clk_fab 1 clk_ring 1}
set scan_twins {
  dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrbp sdfrbp dfsbp sdfsbp
  dfxbp sdfxbp dfrtn sdfrtn dfbbp sdfbbp dfbbn sdfbbn edfxtp sedfxtp edfxbp sedfxbp
}
set sync_first_stage {\.stage1(\\?\[|\$|$)}  ;# first flop of sync_2ff and reset_sync, escaped or not
set capture_register {\.read_data[0-9]*(\\?\[|\$)}    ;# flops that take SRAM read data
