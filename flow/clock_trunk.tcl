# ============================================================================
# clock_trunk.tcl
# Placed clock trunk from the clk pin to the taps
# ============================================================================

# Runs after the first global placement.  The trunk runs along the core's
# centre line from the pin to the middle, splits east and west, and each half
# drives the taps of its quarter columns.  Every load of the clk pin then
# moves to its nearest tap; the tree builder later builds below the taps.

set core       [$block getCoreArea]
set core_llx   [$core xMin]
set core_lly   [$core yMin]
set core_dx    [$core dx]
set core_dy    [$core dy]
set middle_y   [expr {$core_lly + $core_dy / 2}]
set halo_dbu   [expr {round($macro_halo * $dbu)}]
set trunk_cell [$db findMaster $trunk_buffer]
set site_width [[$trunk_cell getSite] getWidth]

# Nearest free row position at or above the point, clear of macros,
# blockages and the fixed taps
proc trunk_spot {x y} {
  global block halo_dbu trunk_cell site_width
  set width  [$trunk_cell getWidth]
  set height [$trunk_cell getHeight]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keep_outs [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend keep_outs [$blockage getBBox]
  }
  foreach box [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $keep_outs] {
    if {$x >= [$box xMin] - $halo_dbu && $x <= [$box xMax] + $halo_dbu
        && $y >= [$box yMin] - $halo_dbu && $y <= [$box yMax] + $halo_dbu} {
      set y [expr {[$box yMax] + 2 * $halo_dbu}]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row for a clock trunk buffer near $x $y"
  }
  set row  [lindex $best 1]
  set box  [$row getBBox]
  set row_y [$box yMin]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  set fixed {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isFixed] && [$other yMin] < $row_y + $height && [$other yMax] > $row_y} {
      lappend fixed $other
    }
  }
  for {set tries 0} {$tries < 200} {incr tries} {
    set clear 1
    foreach other $fixed {
      if {[$other xMin] < $x + $width && [$other xMax] > $x} {
        set clear 0
        set x [expr {$x + $site_width}]
        break
      }
    }
    if {$clear} {
      return [list $x $row_y [$row getOrient]]
    }
  }
  error "no free site for a clock trunk buffer near $x $y"
}

proc trunk_buffer {name x y input_net} {
  global block trunk_cell trunk_instances
  set inst [odb::dbInst_create $block $trunk_cell $name]
  lassign [trunk_spot $x $y] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus LOCKED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output_net
  lappend trunk_instances $inst
  return $output_net
}

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

set clock_root      [[$block findBTerm clk] getNet]
set trunk_instances {}
set root_sinks      [$clock_root getITerms]

set trunk_entry  [trunk_buffer clk_trunk_entry [expr {$core_llx + round(1.0 * $dbu)}] $middle_y $clock_root]
set trunk_middle [trunk_buffer clk_trunk_middle [expr {$core_llx + $core_dx / 2}] $middle_y $trunk_entry]
set trunk_west   [trunk_buffer clk_trunk_west [expr {$core_llx + $core_dx / 4}] $middle_y $trunk_middle]
set trunk_east   [trunk_buffer clk_trunk_east [expr {$core_llx + 3 * $core_dx / 4}] $middle_y $trunk_middle]

set taps {}
for {set column 0} {$column < $tap_columns} {incr column} {
  set branch [expr {$column < $tap_columns / 2 ? $trunk_west : $trunk_east}]
  for {set row 0} {$row < $tap_rows} {incr row} {
    set x [expr {$core_llx + (2 * $column + 1) * $core_dx / (2 * $tap_columns)}]
    set y [expr {$core_lly + (2 * $row + 1) * $core_dy / (2 * $tap_rows)}]
    set tap_net [trunk_buffer clk_tap_${column}_$row $x $y $branch]
    set tap_inst [lindex $trunk_instances end]
    lappend taps [concat $tap_net [inst_centre $tap_inst]]
  }
}

# ----------------------------------------------------------------------------
# Loads to taps
# ----------------------------------------------------------------------------

set moved 0
foreach iterm $root_sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tap_net]
    }
  }
  $iterm disconnect
  $iterm connect [lindex $best 1]
  incr moved
}

create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $trunk_instances {
  set net [[$inst findITerm A] getNet]
  if {$net ne $clock_root} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set_dont_touch [$inst getName]
}
foreach tap $taps {
  puts [format "Clock tap %-16s %5d loads" [[lindex $tap 0] getName] [expr {[llength [[lindex $tap 0] getITerms]] - 1}]]
}
puts "Clock: [llength $trunk_instances] trunk buffers, $moved loads moved to [llength $taps] taps"
