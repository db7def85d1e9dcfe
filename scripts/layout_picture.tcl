# QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl
# draws the latest stage's DEF in $BUILD/flow (build/flow unless BUILD is set)
# as layout.png beside it.
# LAYOUT_DEF and LAYOUT_PNG name other files, LAYOUT_WIDTH the width in pixels
# (1600), and LAYOUT_HEATMAP a heat map to draw over the layout, such as
# "Estimated Congestion (RUDY)".
set platform $::env(FLOW_HOME)/platforms/asap7

set flow_dir [file join [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}] flow]
set def_file ""
if {[info exists ::env(LAYOUT_DEF)]} {
  set def_file $::env(LAYOUT_DEF)
} else {
  foreach stage {final route cts place floorplan} {
    if {[file exists $flow_dir/$stage.def]} {
      set def_file $flow_dir/$stage.def
      break
    }
  }
}
if {$def_file eq ""} {
  error "layout picture: no DEF in $flow_dir"
}
set def_file [file normalize $def_file]
set png_file [file normalize [expr {[info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) : "$flow_dir/layout.png"}]]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# VIEW
# The supply grid, the tap cells and the names are left out, so that the
# placement stays readable.
set options {}
foreach option {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/Welltap false}
  {Instances/Physical/Endcap false}
  {Misc/Instances/Names false}
} {
  lappend options -display_option $option
}
if {[info exists ::env(LAYOUT_HEATMAP)]} {
  lappend options -display_option [list "Heat Maps/$::env(LAYOUT_HEATMAP)" true]
}
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
save_image -width $width {*}$options $png_file
if {![file exists $png_file]} {
  error "layout picture: $png_file was not written"
}
