# Run in openroad with QT_QPA_PLATFORM=offscreen. It reads the final DEF,
# since openroad cannot read the router's database.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(BUILD_DIR)/macro/*.lef] { read_lef $lef }
read_def $::env(DEF_IN)

# VIEW
# Cells are drawn one by one only in the detailed view, and the supply rails
# would cover them.
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(BUILD_DIR)/buea_crx.png"}]
save_image -resolution 4.0 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $picture
