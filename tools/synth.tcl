# SETTINGS
set top buea_crx
set file_list [expr {[info exists ::env(FILE_LIST)] ? $::env(FILE_LIST) : "rtl/files.f"}]
set sdc [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set out [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The slow corner comes first and sets the units. The SRAMs have a typical
# view only.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set memories $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $memories/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $memories/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# The technology LEF gives the wires, so no wire-load model is used.
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $memories/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $memories/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Probe and low-power cells have no place in this block. Flops with an enable
# pin are barred so that every register maps onto a plain flop whose scan
# twin adds one multiplexer.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# SOURCES
# The list holds one source a line, packages first, with // or # comments and
# +incdir+ or +define+ words. Paths count from the project's root.
set handle [open $file_list]
set text [read $handle]
close $handle
set sources {}
foreach line [split $text \n] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.+)$} $word -> folders]} {
      foreach folder [split [string trimright $folders +] +] { read_rtl -include $folder }
    } elseif {[regexp {^\+define\+(.+)$} $word -> names]} {
      foreach name [split [string trimright $names +] +] { read_rtl -define $name }
    } elseif {[string match -* $word] || [string match +* $word]} {
      error "synth: $file_list: option $word is not understood"
    } elseif {![file exists $word]} {
      error "synth: $file_list: $word does not exist"
    } else {
      lappend sources $word
    }
  }
}
if {![llength $sources]} { error "synth: $file_list names no source" }

if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  read_rtl -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$sources

# REGISTERS
# Flat synthesis would merge the lanes' copies of the sample and of equal
# pipeline registers, so every register of the text is kept, in its own
# polarity for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# An enable that is always on would let a clock gate go, so the instantiated
# gates are held as placed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {![llength $clock_gates]} { error "synth: no clock gate found in the design" }
set_dont_touch $clock_gates

# SYNTHESIS
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 40 -digits 3 > $out/paths.txt
report_checks -path_count 2000 -format end -digits 3 > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -digits 3 > $out/electrical.txt
report_self_check > $out/self_check.txt

# CELL COUNTS
# Cells leave the macros out, and logic also the buffers and ties, as the
# sign-off size check counts them.
set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match sky130_sram_* $name]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)_} $name]} {
    dict incr counts buffers
    continue
  }
  if {[string match *__conb_* $name]} {
    dict incr counts ties
    continue
  }
  dict incr counts logic
  if {[string match *__sdlclkp_* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {__s?e?df} $name]} {
    dict incr counts flops
  }
}
set handle [open $out/counts.txt w]
dict for {kind count} $counts { puts $handle [format "%-12s %10d" $kind $count] }
puts $handle [format "%-12s %10.0f um2" cell_area $cell_area]
puts $handle [format "%-12s %10.0f um2" macro_area $macro_area]
close $handle
puts "synth: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }], cell area [format %.0f $cell_area] um2"
