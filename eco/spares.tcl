# ============================================================================
# spares.tcl
# Spare-cell islands added to the release 1.1 layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

set start_db $::env(SPARE_BASE_DB)
source [file join [file dirname [info script]] start.tcl]

set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells of the start by tile
# ----------------------------------------------------------------------------

lassign $core_box core_x0 core_y0 core_x1 core_y1
set tile_width  [expr {($core_x1 - $core_x0) / $spare_columns}]
set tile_height [expr {($core_y1 - $core_y0) / $spare_rows}]

set base_insts [$block getInsts]
set base_count [llength $base_insts]
set blocked {}
set tile_cells {}
foreach inst $base_insts {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blocked [list [expr {[$box xMin] - $macro_halo * $dbu}] [expr {[$box yMin] - $macro_halo * $dbu}] \
                          [expr {[$box xMax] + $macro_halo * $dbu}] [expr {[$box yMax] + $macro_halo * $dbu}]]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set column [expr {min($spare_columns - 1, int(($x - $core_x0) / $tile_width))}]
  set row    [expr {min($spare_rows - 1, int(($y - $core_y0) / $tile_height))}]
  dict incr tile_cells "$column $row"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Island points
# ----------------------------------------------------------------------------

# An island needs about 10 um of free row around its point, so a point must
# keep this much clear of macros, halos and blockages
set island_half_width  [expr {3.0 * $dbu}]
set island_half_height [expr {2.0 * $dbu}]

proc point_clear {x y} {
  global blocked island_half_width island_half_height core_x0 core_y0 core_x1 core_y1 dbu
  set x0 [expr {$x - $island_half_width}]
  set y0 [expr {$y - $island_half_height}]
  set x1 [expr {$x + $island_half_width}]
  set y1 [expr {$y + $island_half_height}]
  if {$x0 < $core_x0 * $dbu || $y0 < $core_y0 * $dbu || $x1 > $core_x1 * $dbu || $y1 > $core_y1 * $dbu} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The free point nearest the target, on a 0.54 um grid within the tile
proc free_point {x y} {
  global tile_width tile_height dbu
  set step [expr {0.54 * $dbu}]
  set reach [expr {int(max($tile_width, $tile_height) / 0.54 / 2)}]
  for {set ring 0} {$ring <= $reach} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      set rest [expr {$ring - abs($dx)}]
      foreach dy [lsort -unique [list -$rest $rest]] {
        set px [expr {round($x + $dx * $step)}]
        set py [expr {round($y + $dy * $step)}]
        if {[point_clear $px $py]} {
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  return ""
}

set points {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set count [expr {[dict exists $tile_cells "$column $row"] ? [dict get $tile_cells "$column $row"] : 0}]
    if {$count == 0} {
      puts "Spares: tile $column $row holds no cells, no island"
      continue
    }
    set y [expr {($core_y0 + ($row + 0.5) * $tile_height) * $dbu}]
    if {$count > $spare_dense_cells} {
      set shares {0.25 0.75}
    } else {
      set shares {0.5}
    }
    foreach share $shares {
      set x [expr {($core_x0 + ($column + $share) * $tile_width) * $dbu}]
      set point [free_point $x $y]
      if {$point eq ""} {
        error "Spares: no free point in tile $column $row"
      }
      lappend points [list {*}$point $column $row $count]
    }
  }
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

global_route -start_incremental

set tie_master [$db findMaster $spare_tie_master]
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}

set island 0
set new_insts {}
set spare_clock_pins {}
foreach point $points {
  lassign $point x y column row count
  incr island
  set label [format "%s%02d" $spare_prefix $island]

  set ties {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${label}_tie_$index]
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${label}_low_$index]
    [$tie findITerm $tie_output] connect $net
    lappend ties $net
    lappend new_insts $tie
  }

  set index 0
  foreach {master_name copies tie_index} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Spares: no cell $master_name"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master [format "%s_%02d" $label $index]]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "SIGNAL"} {
          [$inst findITerm [$mterm getName]] connect [lindex $ties $tie_index]
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          lappend spare_clock_pins [$inst findITerm [$mterm getName]]
        }
      }
      lappend new_insts $inst
      incr index
    }
  }
  puts [format "Spares: island %s at %.2f %.2f um, tile %d %d of %d cells" $label \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $column $row $count]
}

# ----------------------------------------------------------------------------
# Placement on free sites
# ----------------------------------------------------------------------------

# Every start cell is locked, so that only the spares move
set locked {}
foreach inst $base_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added [expr {[llength [$block getInsts]] - $base_count}]
puts "Spares: $island islands, $added cells added"

# ----------------------------------------------------------------------------
# Clock pins of the spare flip-flops
# ----------------------------------------------------------------------------

# Each spare flip-flop's clock pin joins the leaf net of the nearest start
# register whose leaf a clock buffer drives, so that it stays clocked
# without a clock gate's enable and a later fix needs no clock wiring. A
# leaf drives no cell whose output is a clock net: a net that also feeds a
# clock gate or a further clock buffer lies above the leaves and is clocked
# earlier than the registers below it. Release 1.1 holds its start nets, so
# each leaf is freed for the connection and held again.
proc spare_is_leaf {net} {
  foreach member [$net getITerms] {
    if {[$member isOutputSignal] || [[$member getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    foreach output [[$member getInst] getITerms] {
      if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[[$output getNet] getSigType] eq "CLOCK"} {
        return 0
      }
    }
  }
  return 1
}

set leaves {}
set leaf_nets {}
foreach inst $base_insts {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $leaf_nets $name]} {
      set driver ""
      foreach member [$net getITerms] {
        if {[$member isOutputSignal] || [[$member getMTerm] getIoType] eq "OUTPUT"} {
          set driver [[$member getInst] getMaster]
        }
      }
      dict set leaf_nets $name [expr {$driver ne "" && [$driver getName] in $clock_buffers
                                      && [spare_is_leaf $net]}]
    }
    if {[dict get $leaf_nets $name]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $net $inst]
    }
  }
}
puts "Spares: [llength $leaves] start registers on leaves of clock buffers"

set clock_nets {}
foreach iterm $spare_clock_pins {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf lx ly net register
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best lx ly net register
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set clock_nets [$net getName] $net
  puts [format "Spares: %s clocked from %s, %.1f um from %s" [$inst getName] [$net getName] \
          [expr {$best_distance / double($dbu)}] [$register getName]]
}
puts "Spares: [llength $spare_clock_pins] spare clock pins on [dict size $clock_nets] leaf nets"

# ----------------------------------------------------------------------------
# Routes of the tie nets and the leaf nets
# ----------------------------------------------------------------------------

# The fill stage reads the layout that it finishes from eco.odb
set stage_name   spares
set stage_db     $layout_dir/eco.odb
set touched_nets $clock_nets
source [file join [file dirname [info script]] reroute.tcl]
