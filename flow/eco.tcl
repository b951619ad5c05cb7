# ============================================================================
# eco.tcl
# Post-route repair on extracted wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $layout_dir/routed.odb

# Both modes stay loaded, so that one hold repair serves every scene
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set_mode func

source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's rules hold one model, so both corners read the same file and
# differ only in their cell libraries
set rules_file $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
write_spef $layout_dir/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/routed.spef
}
read_spef -name routed $layout_dir/routed.spef
define_scene shift_ff -mode shift -liberty $fast_libs -spef routed
set_mode func

# ----------------------------------------------------------------------------
# Hold endpoints by class
# ----------------------------------------------------------------------------

# Each endpoint under the report limit is counted once, in the first class
# that fits: a port at either end, a macro pin at either end, a scan input,
# a crossing between clk and ring_clk, else a register path.
proc pin_class {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return port
  }
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return macro
  }
  return ""
}

proc report_hold_classes {label mode scene file} {
  global eco_report_slack
  set_mode $mode
  set ends [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $eco_report_slack -sort_by_slack]
  set worst {}
  set count {}
  foreach class {port macro scan crossing register} {
    dict set count $class 0
  }
  set handle [open $file a]
  puts $handle "# $label: endpoint, startpoint, class, slack (ps)"
  foreach path_end $ends {
    set end   [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    set class [pin_class $start]
    if {$class eq ""} {
      set class [pin_class $end]
    }
    if {$class eq "" && [string match */SI $end]} {
      set class scan
    }
    if {$class eq ""} {
      set source [$path_end source_clk]
      set target [$path_end target_clk]
      set class [expr {$source ne "NULL" && $target ne "NULL" && [get_name $source] ne [get_name $target]
                       ? "crossing" : "register"}]
    }
    set slack [expr {[$path_end slack] * 1e12}]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    puts $handle [format "%s %s %s %.1f" $end $start $class $slack]
  }
  close $handle
  foreach class {port macro scan crossing register} {
    puts [format "Hold %s %-8s %5d endpoints under %.0f ps, worst %s" $label $class \
            [dict get $count $class] $eco_report_slack \
            [expr {[dict exists $worst $class] ? [format "%+.1f ps" [dict get $worst $class]] : "none"}]]
  }
  set_mode func
}

set eco_report_slack 20
file delete $layout_dir/eco_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_hold_classes "before func" func ff $layout_dir/eco_hold.rpt
report_hold_classes "before shift" shift shift_ff $layout_dir/eco_hold.rpt

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# Feed-throughs
# The timer counts a port delay from the late arrival of its reference
# register at launch and the early one at capture, without reconvergence
# credit (about 44 ps at SS and 26 ps at FF for hdr_last to hdr_ready), so
# the repair finds no room between its hold margin and setup on a
# feed-through. A failing one gets an output buffer of drive 4, which gains
# about three times at SS what it costs at FF.
foreach path [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay max \
                -group_path_count 100 -slack_max 0] {
  set port [get_full_name [get_property $path endpoint]]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [regexp {^BUFx[23]f?_(.*)$} [$master getName] -> suffix]} {
      replace_cell [[$iterm getInst] getName] BUFx4f_$suffix
      puts "Feed-through: [$master getName] to BUFx4f_$suffix at $port"
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name]
      && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------

# A net is routed again where its pins changed, or where a cell on it was
# resized or moved
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne $now} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_nets $name]} {
    incr new_nets
    continue
  }
  set touched [expr {[dict get $old_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $changed_cells] cells new, resized or moved, $rerouted nets unrouted, $new_nets new nets"

global_route -end_incremental -congestion_report_file $layout_dir/congestion_eco.rpt
detailed_route -output_drc $layout_dir/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
source $::env(ROUTE_CHECKS)

write_db $layout_dir/eco.odb

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules_file
write_spef $layout_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/eco.spef
}
read_spef -name eco $layout_dir/eco.spef
define_scene shift_ff_eco -mode shift -liberty $fast_libs -spef eco
set_mode func
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_hold_classes "after func" func ff $layout_dir/eco_hold.rpt
report_hold_classes "after shift" shift shift_ff_eco $layout_dir/eco_hold.rpt
