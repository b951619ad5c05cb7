# ============================================================================
# handoff.tcl
# Abstract, constraints and corner views of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set step        $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set database    [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$layout_dir/final.odb"}]

set mode    ""
set reading ""
if {[regexp {^(func|shift)_(ss|ff)(_read)?$} $step -> mode corner reading]} {
  set step_libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
} elseif {$step eq "abstract"} {
  set step_libs {}
} elseif {$step eq "ss"} {
  set step_libs $slow_libs
} elseif {$step eq "ff"} {
  set step_libs $fast_libs
} else {
  error "unknown hand-off step $step"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $step_libs {
  read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The block's M9 metal is its supply pins alone, so the obstruction on M9
# is dropped, and the chip's grid can reach the pins on their own layer
if {$step eq "abstract"} {
  set supply_pin_layer M9
  set whole_lef $handoff_dir/abstract_whole.lef
  write_abstract_lef -bloat_occupied_layers $whole_lef

  set source  [open $whole_lef]
  set target  [open $handoff_dir/$top_module.lef w]
  set section ""
  set dropped 0
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set section [expr {$layer eq $supply_pin_layer ? "drop" : "obs"}]
    }
    if {$section eq "drop"} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$dropped} {
    error "no $supply_pin_layer obstruction in the abstract"
  }
  exit
}

# ----------------------------------------------------------------------------
# Constraints with the tree's arrivals as figures
# ----------------------------------------------------------------------------

# Worst slack of each port class by capturing clock, setup and hold
proc port_slacks {} {
  set classes [list \
    input   [list -from [all_inputs] -to [all_registers -data_pins]] \
    output  [list -from [all_registers -clock_pins] -to [all_outputs]] \
    through [list -from [all_inputs] -to [all_outputs]]]
  set found {}
  foreach {class ends} $classes {
    foreach {check delay} {setup max hold min} {
      foreach end [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1] {
        set clock [get_property $end endpoint_clock]
        if {$clock eq ""} continue
        set key   $class/$check/[get_full_name $clock]
        set slack [get_property $end slack]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
          dict set found $key $slack
        }
      }
    }
  }
  return $found
}

if {$mode ne ""} {
  set figures_sdc $handoff_dir/${top_module}_${mode}_$corner.sdc
  set pins_sdc    $handoff_dir/sdc_${mode}_${corner}_pins.sdc
  set slack_file  $handoff_dir/sdc_${mode}_${corner}_slack.txt
  set clocks      {clk ring_clk}
}

# The port budgets count from the clock's arrival at the register nearest
# the mean (-reference_pin), which differs between corners, so each mode
# gets one file a corner. Each reference pin is replaced by that register's
# arrival as a figure, late or early as the timer takes it with the
# derates: launch at an input counts from the late arrival for setup and
# the early one for hold, capture at an output the other way round.
if {$mode ne "" && $reading eq ""} {
  read_spef $handoff_dir/${top_module}_$corner.spef
  set ::clock_tree_built 1
  read_sdc [dict get [list func $sdc_file shift $shift_sdc] $mode]

  set arrivals {}
  foreach clock $clocks {
    set reference [lindex [at_mean_arrival $clock] 3]
    dict set arrivals $clock early [get_property $reference arrival_min_rise]
    dict set arrivals $clock late  [get_property $reference arrival_max_rise]
    dict set arrivals $clock mean  [mean_clock_arrival $clock]
    dict set arrivals $clock pin   [get_full_name $reference]
  }

  set spreads [lmap clock $clocks { list $clock [expr {[dict get $arrivals $clock late] - [dict get $arrivals $clock early]}] }]
  set slack_out [open $slack_file w]
  puts $slack_out [list slacks [port_slacks] spreads [concat {*}$spreads]]
  close $slack_out

  write_sdc -no_timestamp $pins_sdc
  set source [open $pins_sdc]
  set target [open $figures_sdc w]
  puts $target "# Port budgets of the $mode mode at the $corner corner, counted from the"
  puts $target "# clock port's edge. Each includes the clock's arrival at the register"
  puts $target "# nearest the mean arrival, late for input setup and output hold, early"
  puts $target "# for input hold and output setup. Arrivals in ps, early late mean:"
  foreach clock $clocks {
    puts $target [format "# arrival %-8s %8.2f %8.2f %8.2f  %s" $clock \
      {*}[lmap key {early late mean pin} { dict get $arrivals $clock $key }]]
  }
  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
  set converted 0
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp $pattern $line -> command value clock middle rest]} {
      if {[string match "* -max *" " $middle"]} {
        set side max
      } elseif {[string match "* -min *" " $middle"]} {
        set side min
      } else {
        error "port delay without -max or -min: $line"
      }
      set late [expr {($command eq "set_input_delay") == ($side eq "max")}]
      set arrival [dict get $arrivals $clock [expr {$late ? "late" : "early"}]]
      set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      set line  [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $value $clock $middle $rest]
      incr converted
    }
    if {[string match *-reference_pin* $line]} {
      error "reference pin left in: $line"
    }
    puts $target $line
  }
  close $source
  close $target
  puts "sdc_figures $mode $corner: $converted port delays"
  exit
}

# Read back, inputs and feed-throughs must keep the slack of the
# constraints that the file was written from. Register to output paths
# lose the reconvergence credit of the clock path that they share with the
# reference register, at most its early to late spread, and must still
# meet their budgets.
if {$mode ne "" && $reading ne ""} {
  set checked [expr {[info exists ::env(HANDOFF_CHECK_SDC)] ? $::env(HANDOFF_CHECK_SDC) : $figures_sdc}]
  read_spef $handoff_dir/${top_module}_$corner.spef
  read_sdc $checked

  set reference [open $slack_file]
  set written   [read $reference]
  close $reference
  set before [dict get $written slacks]
  set after  [port_slacks]
  set failed 0
  foreach key [lsort [dict keys [dict merge $before $after]]] {
    set was [expr {[dict exists $before $key] ? [dict get $before $key] : "none"}]
    set is  [expr {[dict exists $after $key]  ? [dict get $after $key]  : "none"}]
    lassign [split $key /] class check clock
    set allowed [expr {$class eq "output" ? [dict get $written spreads $clock] : 0.0}]
    set verdict FAIL
    if {"none" ni [list $was $is] && $is >= 0.0 && $is <= $was + 0.05 && $is >= $was - $allowed - 0.05} {
      set verdict PASS
    }
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    set shown [lmap value [list $was $is] { if {$value eq "none"} { set value } else { format %.2f $value } }]
    puts [format "%s sdc_figures %-5s %s %-21s reference pin %8s  figures %8s  loss allowed %6.2f" \
      $verdict $mode $corner $key {*}$shown $allowed]
  }
  exit $failed
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one model, so both corners get the same
# resistance and capacitance and differ only in their cell libraries
set rules_file $platform_dir/rcx_patterns.rules
set spef_file  $handoff_dir/${top_module}_$step.spef

define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The constraints come from a copy without set_driving_cell, to keep the
# input driver's delay out of the arcs from the clock port
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef_file

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top_module}_$step -cell_name $top_module \
  $handoff_dir/${top_module}_$step.lib
