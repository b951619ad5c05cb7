# ============================================================================
# picture.tcl
# Picture of the placed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file   [expr {[info exists ::env(PICTURE_DEF)]   ? $::env(PICTURE_DEF)   : "$layout_dir/placed.def"}]
set image_file [expr {[info exists ::env(PICTURE_IMAGE)] ? $::env(PICTURE_IMAGE) : "doc/placed.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Macros and pins over the cell density; single cells vanish at this size
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 2.7
gui::set_heatmap Placement GridY 2.7
gui::set_heatmap Placement rebuild

# Without an area the image has no size on a display that was never opened
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 1000 $image_file
exit
