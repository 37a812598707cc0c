# ==============================================================================
# layout_picture.tcl    Small layout picture for the README
# ==============================================================================

# The picture is drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen

if {[info exists ::env(LAYOUT_DEF)]} {
  set layout_def $::env(LAYOUT_DEF)
} else {
  set layout_def build/detail/ossipee.def
}
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
} else {
  set picture doc/ossipee_layout.png
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $layout_def

# Rails and the RAM straps are left out, so that cells, RAMs, pins and the
# TopMetal1 supply straps stay readable at this size.
file delete -force $picture
save_image -width 640 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  $picture

if {![file exists $picture]} {
  error "no picture written to $picture"
}
puts "picture of $layout_def in $picture ([file size $picture] bytes)"
