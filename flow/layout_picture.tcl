# ============================================================================
# layout_picture.tcl
# Picture of the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file   [expr {[info exists ::env(PICTURE_DEF)]   ? $::env(PICTURE_DEF)   : "$layout_dir/final.def"}]
set image_file [expr {[info exists ::env(PICTURE_IMAGE)] ? $::env(PICTURE_IMAGE) : "doc/layout.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Macros and the two top signal layers; the lower layers and the cells fill
# every pixel at this size
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Without an area the image has no size on a display that was never opened
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 640 $image_file
exit
