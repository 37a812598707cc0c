# ==============================================================================
# layout_picture.tcl    Layout picture with the spare islands, for the README
# ==============================================================================

# Highlights need the GUI, which runs without a display here
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout_def $::env(LAYOUT_DEF)
} else {
  set layout_def build/final/ossipee.def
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
read_lef $platform_dir/lef/[expr {[info exists ::env(RAM_MASTER)] ? $::env(RAM_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}].lef
read_def $layout_def

# Spare islands in the second highlight colour
set spares [select -type Inst -name spare_* -highlight 1]
if {$spares == 0} {
  error "no spare cell in $layout_def"
}

# Nets of a metal-only change, when named, in the first highlight colour
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  set nets 0
  foreach pattern $::env(HIGHLIGHT_NETS) {
    set found [select -type Net -name $pattern -highlight 0]
    if {$found == 0} {
      error "no net $pattern in $layout_def"
    }
    incr nets $found
  }
  puts "$nets nets highlighted"
}

# Signal layers are left out, so that the cells, the spare islands, the RAMs
# and the TopMetal1 supply straps stay readable at this size.
set die [ord::get_die_area]
file delete -force $picture
gui::fit
save_image -area $die -width 800 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  $picture

if {![file exists $picture]} {
  error "no picture written to $picture"
}
puts "picture of $layout_def in $picture ([file size $picture] bytes), $spares spare cells highlighted"
exit
