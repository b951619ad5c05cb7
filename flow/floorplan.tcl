# ============================================================================
# floorplan.tcl
# Outline, macros, rows, taps and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] gates.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $synth_netlist
link_design $top_module

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

check_netlist_fit

lassign $die_box  die_llx die_lly die_width die_height
lassign $core_box core_llx core_lly core_urx core_ury
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" \
        $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

initialize_floorplan -die_area $die_box -core_area $core_box -site $site_name
source $tracks_file

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

set templates [macros_of $template_master]
set contexts  {}
set banks     {}
foreach inst [macros_of $regfile_master] {
  if {[string match $context_pattern [$inst getName]]} {
    lappend contexts $inst
  } else {
    lappend banks $inst
  }
}
if {[llength $templates] != $template_count || [llength $contexts] + [llength $banks] != $regfile_count} {
  error "expected $template_count $template_master and $regfile_count $regfile_master, found\
         [llength $templates] and [expr {[llength $contexts] + [llength $banks]}]"
}
if {[llength $contexts] != 4 || [llength $banks] != 8} {
  error "expected 4 context-store and 8 result-bank macros, found [llength $contexts] and [llength $banks]"
}

set template_width  [um [[$db findMaster $template_master] getWidth]]
set regfile_width   [um [[$db findMaster $regfile_master] getWidth]]
set regfile_height  [um [[$db findMaster $regfile_master] getHeight]]

# All macro pins sit on the west edge (M4) in R0; MY turns them east.  A pair
# is placed MY then R0, so that both pin edges face the channel between them.
# Macro origins lie on multiples of the M4 pitch (0.048 um), so every macro
# pin sits on an M4 track.
set placed_macros {}
proc put_macro {inst x y orient} {
  set x [snap_up $x $::macro_x_step]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend ::placed_macros [list $inst $x $y $orient]
  return [um [[$inst getBBox] xMax]]
}

proc next_x {x} {
  return [snap_up $x $::macro_x_step]
}

# Template SRAMs, west of centre, two mirrored pairs and one more
set x [expr {$core_llx + $edge_band}]
foreach {left right} [lrange $templates 0 3] {
  set x [next_x [expr {[put_macro $left $x $core_lly MY] + $pin_channel}]]
  set x [next_x [expr {[put_macro $right $x $core_lly R0] + $group_gap}]]
}
set template_east [put_macro [lindex $templates 4] $x $core_lly MY]

# Ring node gap, then the context store at the centre, stacked two high
set ring_gap_span [list $template_east [next_x [expr {$template_east + $ring_gap}]]]
set x [lindex $ring_gap_span 1]
set upper_y [expr {$core_lly + $regfile_height}]
put_macro [lindex $contexts 1] $x $upper_y MY
set x [next_x [expr {[put_macro [lindex $contexts 0] $x $core_lly MY] + $pin_channel}]]
put_macro [lindex $contexts 3] $x $upper_y R0
set context_east [put_macro [lindex $contexts 2] $x $core_lly R0]

# Result banks on the east half, each bank two macros high, pairs of banks
# facing one channel; the east band keeps room for the result registers
set bank_group_width [expr {4 * $regfile_width + 2 * $pin_channel + $group_gap + 4 * $macro_x_step}]
set x [next_x [expr {$core_urx - $edge_band - $bank_group_width}]]
if {$x < $context_east + $tapped_row_min} {
  set x [next_x [expr {$context_east + $group_gap}]]
}
if {$x + $bank_group_width > $core_urx} {
  error [format "result banks run past the core: %.2f + %.2f > %.2f" $x $bank_group_width $core_urx]
}
foreach {first second third fourth} $banks {
  put_macro $second $x $upper_y MY
  set x [next_x [expr {[put_macro $first $x $core_lly MY] + $pin_channel}]]
  put_macro $fourth $x $upper_y R0
  set x [next_x [expr {[put_macro $third $x $core_lly R0] + $group_gap}]]
}

# The register file's signal pins on M4 stand 24 nm from its supply stripes
# at the same height. Where a pin lies on an M5 track, the router drops a
# via on it whose M4 enclosure breaks the spacing to the stripe, some 700
# markers a macro. Each such macro moves right until its pins lie between
# the tracks, where the mirrored macros already have them.
set m5_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch  [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set wanted    [expr {round($regfile_track_offset * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  set pin [[$inst findITerm $regfile_probe_pin] getBBox]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set offset [expr {($centre - $m5_origin) % $m5_pitch}]
  if {$offset != $wanted} {
    set shift [expr {($wanted - $offset + $m5_pitch) % $m5_pitch}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
puts "Floorplan: $moved register file macros moved off the M5 tracks"

foreach entry $placed_macros {
  lassign $entry inst x y orient
  puts [format "Macro %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Rows, taps and blockages
# ----------------------------------------------------------------------------

# Narrow gaps between the outer edges of neighbouring macros hold no cells,
# and the halos cut every row out of them.  A wider gap under tapped_row_min
# is refused: its short rows would have only their end caps for taps.
foreach left $placed_macros {
  lassign $left left_inst left_x left_y left_orient
  set left_box [$left_inst getBBox]
  foreach right $placed_macros {
    lassign $right right_inst right_x right_y right_orient
    set right_box [$right_inst getBBox]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    set low  [expr {max([$left_box yMin], [$right_box yMin])}]
    set high [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$gap <= 0 || $gap >= $tapped_row_min || $low >= $high} {
      continue
    }
    if {$left_orient eq "MY" && $right_orient eq "R0"} {
      continue
    }
    if {$gap > 2 * $macro_halo} {
      error [format "gap of %.2f um between [$left_inst getName] and [$right_inst getName]" $gap]
    }
    odb::dbBlockage_create $block [$left_box xMax] $low [$right_box xMin] $high
  }
}

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_master \
  -endcap_master   $tap_master \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo

check_macros

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# A layout that the chip must take in place of an earlier release keeps
# that release's pinout, pin for pin (PINOUT)
set pinout [expr {[info exists ::env(PINOUT)] ? $::env(PINOUT) : ""}]

if {$pinout ne ""} {
  source $pinout
} else {
  set middle_y [expr {$die_height / 2}]
  place_pin -pin_name clk   -layer $clock_pin_layer -location [list 0 $middle_y] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $pin_hor_layer   -location [list 0 [expr {$middle_y - 2.0}]] -force_to_die_boundary

  lassign $request_span  request_low  request_high
  lassign $response_span response_low response_high
  set south_low  [expr {[lindex $ring_gap_span 0] + 1.0}]
  set south_high [expr {[lindex $ring_gap_span 1] - 1.0}]

  set_io_pin_constraint -region left:* -pin_names [ports_like hdr_*]
  set_io_pin_constraint -region right:* -pin_names [ports_like res_*]
  set_io_pin_constraint -region top:[expr {$request_low * $die_width}]-[expr {$request_high * $die_width}] \
    -pin_names [ports_like req_*]
  set_io_pin_constraint -region top:[expr {$response_low * $die_width}]-[expr {$response_high * $die_width}] \
    -pin_names [ports_like rsp_*]
  set_io_pin_constraint -region bottom:${south_low}-${south_high} \
    -pin_names [concat [ports_like ring_*] [ports_like scan_*]]

  place_pins \
    -hor_layers        $pin_hor_layer \
    -ver_layers        $pin_ver_layer \
    -corner_avoidance  [expr {2 * $core_margin}] \
    -exclude           left:[expr {$middle_y - 3.0}]-[expr {$middle_y + 3.0}]
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
