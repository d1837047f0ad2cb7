source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# VIEWS
# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output.
set rules_by_corner {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rules_by_corner $corner]} { error "views: no extraction rules for corner $corner" }
define_corners $corner
foreach lef [concat $tech_lef $cell_lef $sram_lefs] { read_lef $lef }
foreach lib [concat $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_libs] { read_liberty -corner $corner $lib }
read_db $::env(ODB_IN)
set_thread_count $threads

# PARASITICS
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules_by_corner $corner].calibre
extract_parasitics -ext_model_file $rules
write_spef $views/buea_crx_$corner.spef
read_spef $views/buea_crx_$corner.spef

# TIMING MODEL
# The SDC copy has no set_driving_cell, since the model would count the
# driver into every arc and the parent brings its own.
set ::clock_tree_built 1
read_sdc $::env(SDC_MODEL)
write_timing_model -library_name buea_crx_$corner $views/buea_crx_$corner.lib

# ABSTRACT
if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
