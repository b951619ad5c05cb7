# ============================================================================
# eco2_route.tcl
# Routes of the touched nets, every other wire held
# ============================================================================

# A scratch session on the patched DEF. The router moves wires of nets that
# it was not asked to route, whatever their wire type, so every held net is
# made special here with its shapes as special wires, which the router never
# changes. Only the touched nets' routes are taken from this session.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/patched.def

set block [ord::get_db_block]

set touched {}
set touched_file [open $layout_dir/touched_nets.txt]
foreach name [split [string trim [read $touched_file]] "\n"] {
  dict set touched $name 1
}
close $touched_file

# ----------------------------------------------------------------------------
# Held nets as special wires
# ----------------------------------------------------------------------------

set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "ECO 2 route: $held_nets nets held as $held_shapes special shapes"

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# The touched nets keep below M5, so that M5 to M9 and their vias keep
# their masks
set eco2_layers M2-M4
set_routing_layers -signal $eco2_layers
global_route -congestion_report_file $layout_dir/congestion_eco2.rpt -verbose
detailed_route -output_drc $layout_dir/eco2_drc.rpt \
  -bottom_routing_layer [lindex [split $eco2_layers -] 0] \
  -top_routing_layer [lindex [split $eco2_layers -] 1] \
  -verbose 1

write_def $layout_dir/routed_nets.def
