# ============================================================================
# layout_picture.tcl
# Floorplan picture of the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file   [expr {[info exists ::env(PICTURE_DEF)]   ? $::env(PICTURE_DEF)   : "$layout_dir/final.def"}]
set image_file [expr {[info exists ::env(PICTURE_IMAGE)] ? $::env(PICTURE_IMAGE) : "doc/layout.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------

gui::set_display_controls "Nets/*"               visible false
gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*"     visible false
gui::set_display_controls "Misc/Scale bar"       visible false
gui::set_display_controls "Rulers"               color   white

# Cells are far below a pixel at this size, so the density map stands in
# for them.  Its colour range is cut just above empty, so every used tile
# takes one colour.
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement Taps       0
gui::set_heatmap Placement GridX      2.7
gui::set_heatmap Placement GridY      2.7
gui::set_heatmap Placement DisplayMin 15
gui::set_heatmap Placement DisplayMax 15.1
gui::set_heatmap Placement Alpha      110
gui::set_heatmap Placement rebuild

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Short names by group, numbered west to east, then south to north
set macro_highlight {T 2 C 3 R 0}
set macros          {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $template_master} {
    set group T
  } elseif {[string match $context_pattern [$inst getName]]} {
    set group C
  } else {
    set group R
  }
  set box [$inst getBBox]
  dict lappend macros $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}

dict for {group boxes} $macros {
  set number 0
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lassign $box x_min y_min x_max y_max name
    gui::highlight_inst $name [dict get $macro_highlight $group]
    set x [expr {($x_min + $x_max) / 2.0 / $dbu}]
    set y [expr {($y_min + $y_max) / 2.0 / $dbu}]
    add_label -position [list $x $y] -size 10 -color white $group$number
    incr number
  }
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# From the clk pin through the trunk buffers to the tap nets
set clock_pin     [$block findBTerm clk]
set trunk_nets    [list [$clock_pin getNet]]
set trunk_buffers {}
for {set index 0} {$index < [llength $trunk_nets]} {incr index} {
  set net [lindex $trunk_nets $index]
  gui::highlight_net [$net getName] 1
  if {[string match $tap_net_pattern [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $trunk_buffer} {
      lappend trunk_buffers $inst
      lappend trunk_nets [[$inst findITerm Y] getNet]
    }
  }
}

# The trunk wires are one pixel wide, so each buffer gets a dot
foreach inst $trunk_buffers {
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -size 9 -color yellow "\u25cf"
}

set box [$clock_pin getBBox]
set x   [expr {[$box xMax] / double($dbu) + 3}]
set y   [expr {[$box yMax] / double($dbu) + 1}]
add_label -position [list $x $y] -anchor "bottom left" -size 9 -color yellow clk

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# Rulers span whole microns, so their lengths print short.  A ruler labels
# its top or left side, so the east and south ones stand further out to keep
# their labels off the die.
set ruler_offsets {west 3 north 3 east 7 south 7}
foreach patterns {{hdr_*} {req_*} {rsp_*} {res_*} {ring_* scan_*}} {
  set pin_x {}
  set pin_y {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend pin_x [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
        lappend pin_y [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
      }
    }
  }
  set x_min [tcl::mathfunc::min {*}$pin_x]
  set x_max [tcl::mathfunc::max {*}$pin_x]
  set y_min [tcl::mathfunc::min {*}$pin_y]
  set y_max [tcl::mathfunc::max {*}$pin_y]
  if {$x_max - $x_min < 1} {
    set edge [expr {$x_min < $die_x / 2 ? "west" : "east"}]
  } else {
    set edge [expr {$y_min < $die_y / 2 ? "south" : "north"}]
  }
  set x_min [expr {floor($x_min)}]
  set x_max [expr {ceil($x_max)}]
  set y_min [expr {floor($y_min)}]
  set y_max [expr {ceil($y_max)}]
  set offset [dict get $ruler_offsets $edge]
  switch $edge {
    west  { gui::add_ruler [expr {-$offset}] $y_min [expr {-$offset}] $y_max [join $patterns ", "] }
    east  { gui::add_ruler [expr {$die_x + $offset}] $y_min [expr {$die_x + $offset}] $y_max [join $patterns ", "] }
    south { gui::add_ruler $x_min [expr {-$offset}] $x_max [expr {-$offset}] [join $patterns ", "] }
    north { gui::add_ruler $x_min [expr {$die_y + $offset}] $x_max [expr {$die_y + $offset}] [join $patterns ", "] }
  }
}

# ----------------------------------------------------------------------------
# Spare-cell islands
# ----------------------------------------------------------------------------

# A ring at the centre of each island's cells, with its number
set mark_spares [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)}]
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    set box [$inst getBBox]
    dict lappend islands $island [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
if {$mark_spares} {
  if {[dict size $islands] == 0} {
    error "picture: no spare islands in $def_file"
  }
  dict for {island points} $islands {
    set x_sum 0.0
    set y_sum 0.0
    foreach {x y} $points {
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set count [expr {[llength $points] / 2}]
    set x [expr {$x_sum / $count / $dbu}]
    set y [expr {$y_sum / $count / $dbu}]
    add_label -position [list $x $y] -size 12 -color white "\u25cb"
    add_label -position [list [expr {$x + 2.5}] $y] -anchor "left center" -size 7 -color white [scan $island %d]
  }
}

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

set legend {
  cyan      "T template SRAMs"
  magenta   "C context store"
  green     "R result banks"
  yellow    "clock trunk and taps"
  #c04040   "standard cells"
}
if {$mark_spares} {
  lappend legend white "spare islands"
}
set legend_x    -12
set legend_step [expr {($die_x + 24) / ([llength $legend] / 2)}]
foreach {color text} $legend {
  add_label -position [list $legend_x -14] -anchor "left center" -size [expr {$mark_spares ? 8 : 9}] -color $color $text
  set legend_x [expr {$legend_x + $legend_step}]
}

# Without an area the image has no size on a display that was never opened
save_image -area [list -14 -18 [expr {$die_x + 14}] [expr {$die_y + 14}]] -width 800 $image_file
exit
