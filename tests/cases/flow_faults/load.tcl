# ============================================================================
# load.tcl
# Opens a layout database for one flow fault
# ============================================================================

source flow/settings.tcl
source flow/gates.tcl

# Databases come from the layout folder; gate reports go to the fault's own
set database_dir $layout_dir
set layout_dir   $::env(FAULT_DIR)

proc open_layout {stage {timing 0}} {
  global tech_lef cell_lefs macro_lefs slow_libs database_dir
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$timing} {
    foreach lib $slow_libs {
      read_liberty $lib
    }
  }
  read_db $database_dir/$stage.odb
  return [ord::get_db_block]
}

# Copy of an SDC with one substitution, which must change exactly one line
proc edit_sdc {source target pattern replacement} {
  set handle [open $source]
  set lines [split [read $handle] "\n"]
  close $handle
  set changed 0
  set edited {}
  foreach line $lines {
    set new [regsub -all -- $pattern $line $replacement]
    if {$new ne $line} {
      incr changed
    }
    lappend edited $new
  }
  if {$changed != 1} {
    error "edit_sdc: '$pattern' changed $changed lines of $source, not one"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $edited "\n"]
  close $handle
  return $target
}

proc first_macro {block master} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "no instance of $master"
}
