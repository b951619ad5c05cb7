# ============================================================================
# eco2.tcl
# Spare cells wired to the gate-level patch, release 1.3
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(ECO2_BASE_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Gate-level patch
# ----------------------------------------------------------------------------

# Registers are named in the patch as in the RTL, up to the '$' of the
# synthesized name, and without the escapes of the database
set short_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    set name [string range $name 0 [expr {$cut - 1}]]
  }
  dict lappend short_names $name $inst
}

proc patch_pin {text} {
  global block short_names
  set slash [string last "/" $text]
  set name  [string range $text 0 [expr {$slash - 1}]]
  set pin   [string range $text [expr {$slash + 1}] end]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $short_names $name] || [llength [dict get $short_names $name]] != 1} {
      error "ECO 2: no single instance $name"
    }
    set inst [lindex [dict get $short_names $name] 0]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO 2: $text is not a connected pin"
  }
  return $iterm
}

set gates {}
set patch_file [open $::env(ECO2_GATES)]
while {[gets $patch_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set master [$db findMaster [lindex $line 0]]
  if {$master eq "NULL"} {
    error "ECO 2: no cell [lindex $line 0]"
  }
  set inputs {}
  set loads {}
  foreach term [lrange $line 2 end] {
    lassign [split $term =] pin value
    if {$pin eq "load"} {
      lappend loads [patch_pin $value]
    } else {
      dict set inputs $pin $value
    }
  }
  lappend gates [list $master [lindex $line 1] $inputs $loads]
}
close $patch_file
puts "ECO 2: [llength $gates] gates in the patch"

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every signal input is on its island's tie net and
# its output is open
proc spare_is_free {inst} {
  global spare_prefix
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match "${spare_prefix}*_low_*" [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "ECO 2: [$inst getName] has no output"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Release 1.2 holds its nets and spares, so each is freed for the edit and
# held again
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
}

set free {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && ![string match "*_tie_*" [$inst getName]]
      && [spare_is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# ----------------------------------------------------------------------------
# Spares picked and wired
# ----------------------------------------------------------------------------

# Each gate takes the nearest free spare of its cell to the cells that it
# joins: the drivers of its inputs, gates placed before it included, its
# loads, and the loads of a later gate that its output feeds
set new_nets {}
set touched {}
set used {}
foreach gate $gates {
  lassign $gate master output inputs loads
  set joined {}
  foreach later $gates {
    if {$output in [dict values [lindex $later 2]]} {
      foreach load [lindex $later 3] {
        lappend joined [$load getInst]
      }
    }
  }
  dict for {pin value} $inputs {
    if {[dict exists $new_nets $value]} {
      lappend joined [net_driver [dict get $new_nets $value]]
    } else {
      set net [[patch_pin $value] getNet]
      set driver [net_driver $net]
      lappend joined [expr {$driver eq "NULL" ? [[patch_pin $value] getInst] : $driver}]
    }
  }
  foreach load $loads {
    lappend joined [$load getInst]
  }
  set x 0
  set y 0
  foreach inst $joined {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx / double([llength $joined])}]
    set y [expr {$y + $cy / double([llength $joined])}]
  }

  set best ""
  foreach inst [dict get $free [$master getName]] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO 2: no free [$master getName] for $output"
  }
  dict set free [$master getName] [lsearch -all -inline -not -exact [dict get $free [$master getName]] $best]

  # Inputs cut from the tie net and joined to the patch's nets
  dict for {pin value} $inputs {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO 2: [$master getName] has no pin $pin"
    }
    set tie [$iterm getNet]
    dict set touched [$tie getName] $tie
    if {[dict exists $new_nets $value]} {
      set net [dict get $new_nets $value]
    } else {
      set net [[patch_pin $value] getNet]
    }
    rewire $iterm $net
    dict set touched [$net getName] $net
  }

  # Output on a new net, which takes the loads over
  if {[$block findNet $output] ne "NULL"} {
    error "ECO 2: net $output exists"
  }
  set net [odb::dbNet_create $block $output]
  rewire [output_iterm $best] $net
  foreach load $loads {
    set old [$load getNet]
    dict set touched [$old getName] $old
    rewire $load $net
  }
  dict set new_nets $output $net
  dict set touched $output $net

  lassign [center $best] sx sy
  puts [format "ECO 2: %-20s %-22s %-20s at %.2f %.2f um, %.1f um from the cells it joins" $output \
          [$master getName] [$best getName] [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] \
          [expr {$best_distance / double($dbu)}]]
  lappend used [list [$best getName] [$master getName] $output]
}

# ----------------------------------------------------------------------------
# Touched nets, unrouted
# ----------------------------------------------------------------------------

set touched_file [open $layout_dir/touched_nets.txt w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $touched_file $name
}
close $touched_file
puts "ECO 2: [llength $used] spares used, [dict size $touched] nets to route, [dict size $new_nets] of them new"

write_def $layout_dir/patched.def
