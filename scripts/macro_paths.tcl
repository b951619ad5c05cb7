# ============================================================================
# macro_paths.tcl
# Worst setup path into each template SRAM's inputs, stage by stage
# ============================================================================

# One session per layout and corner. The wires are extracted here with the
# kit's rules, as the hand-off views are, so that two layouts are compared
# on one extraction. Environment: PATHS_DB (.odb or .def), PATHS_CORNER
# (ss or ff), PATHS_REPORT (the report written).

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(PATHS_DB)
set corner   $::env(PATHS_CORNER)
set report   $::env(PATHS_REPORT)

switch -- $corner {
  ss      { set corner_libs $slow_libs }
  ff      { set corner_libs $fast_libs }
  default { error "unknown corner $corner" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_def $database
}

set rules_file $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file

set ::clock_tree_built 1
read_sdc $sdc_file

# Each template SRAM's input pins, its clock pin left out
proc input_pins {macro} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni $::macro_clock_pins} {
      lappend inputs $pin
    }
  }
  if {![llength $inputs]} {
    error "no input pins on $macro"
  }
  return $inputs
}

set macros [lsort [lmap cell [get_cells -filter "ref_name == $template_master" *] {get_full_name $cell}]]
if {[llength $macros] != 5} {
  error "[llength $macros] template SRAMs found, 5 expected"
}

set out [open $report w]
puts $out "# database $database, corner $corner, wires extracted with the kit's rules"
foreach macro $macros {
  set paths [find_timing_paths -path_delay max -to [input_pins $macro] -group_path_count 1]
  if {![llength $paths]} {
    error "no setup path into $macro"
  }
  set path [lindex $paths 0]
  puts $out [format "macro %s worst setup slack %.1f ps" $macro [get_property $path slack]]

  # Cell delays of the data path by threshold flavor, launch flop included
  set flavors [dict create]
  set launch [get_property [lindex [get_property $path points] 0] pin]
  set previous [get_property [get_pins -of_objects [get_property $launch instance] -filter "is_register_clock == 1"] arrival_max_rise]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set master [get_property [get_property $pin instance] ref_name]
      set flavor other
      if {[regexp {_75t_([A-Z]+)$} $master -> suffix] && [dict exists {SL SLVT L LVT R RVT} $suffix]} {
        set flavor [dict get {SL SLVT L LVT R RVT} $suffix]
      }
      if {![dict exists $flavors "$flavor stages"]} {
        dict set flavors "$flavor stages" 0
        dict set flavors "$flavor delay" 0.0
      }
      dict incr flavors "$flavor stages"
      dict set flavors "$flavor delay" [expr {[dict get $flavors "$flavor delay"] + $arrival - $previous}]
    }
    set previous $arrival
  }
  foreach flavor {SLVT LVT RVT other} {
    if {[dict exists $flavors "$flavor stages"]} {
      puts $out [format "  %-5s %2d stages %6.1f ps" $flavor [dict get $flavors "$flavor stages"] [dict get $flavors "$flavor delay"]]
    }
  }
}
close $out

# Full paths, with the clock paths of launch and capture
foreach macro $macros {
  report_checks -path_delay max -to [input_pins $macro] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
