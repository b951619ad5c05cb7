# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ============================================================================

# Runs on a globally placed design whose flip-flops are SDFHx<n>, each with SI
# tied to its own QN.

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Buffers and inverters have one signal input; clock gates pass their CLK
proc pass_through_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  if {[[$inst getMaster] isSequential]} {
    return ""
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock port of a flop, seen back through buffers, inverters and clock gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [set input [pass_through_input $driver]] eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Removes the cells that drove a net which nothing reads any more
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set terms [$net getITerms]
  if {[llength $terms] == 0} {
    odb::dbNet_destroy $net
    return
  }
  if {[llength $terms] > 1 || ![[lindex $terms 0] isOutputSignal]} {
    return
  }
  set driver [[lindex $terms 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flip-flops by clock and synchronizer stage
# ----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
set domain     [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock [clock_port $inst]
  switch -- $clock {
    clk      { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "scan flop [$inst getName] is clocked by neither clk nor ring_clk" }
  }
  dict set domain [$inst getName] $clock
}

# Flops whose D the flop's QN reaches through a few gates
proc driven_flops {flop} {
  set frontier [list [[$flop findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $flop} {
          continue
        }
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} {
            lappend found $inst
          }
          continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# A synchronizer's first stage is always followed in its chain by its second
# stage, so that its QN drives nothing beyond that flop
set second_stage [dict create]
foreach inst [concat $core_flops $ring_flops] {
  if {![string match $synchronizer_pattern [$inst getName]]} {
    continue
  }
  set driven [driven_flops $inst]
  if {[llength $driven] != 1} {
    error "synchronizer first stage [$inst getName] drives [llength $driven] flops"
  }
  dict set second_stage [$inst getName] [lindex $driven 0]
}
puts "Scan: [llength $core_flops] flops on clk, [llength $ring_flops] on ring_clk,\
      [dict size $second_stage] synchronizer first stages"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Bands of scan_tile_um run west to east and east to west in turn.  A first
# stage and the stages behind it travel as one unit.
proc serpentine_units {flops} {
  global second_stage scan_tile_um dbu block
  set behind {}
  dict for {first second} $second_stage {
    lappend behind [$second getName]
  }
  set band_height [expr {round($scan_tile_um * $dbu)}]
  set span [expr {[[$block getDieArea] xMax] + 1}]
  set keyed {}
  foreach inst $flops {
    set name [$inst getName]
    if {$name in $behind} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $second_stage $name]} {
      set next [dict get $second_stage $name]
      lappend unit $next
      set name [$next getName]
    }
    lassign [inst_centre $inst] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? $span - $x : $x}]
    lappend keyed [list [expr {$band * $span + $along}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

set core_units [serpentine_units $core_flops]
set ring_units [serpentine_units $ring_flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The ring_clk flops form the tail of the last chain, behind a latch that is
# open while clk is low
set total     [expr {[llength $core_flops] + [llength $ring_flops]}]
set remaining $total
set chains    {}
set chain     {}
set length    0
set target    [expr {round(double($remaining) / $scan_chain_count)}]
foreach unit $core_units {
  if {$length >= $target && [llength $chains] < $scan_chain_count - 1} {
    lappend chains $chain
    set remaining [expr {$remaining - $length}]
    set target    [expr {round(double($remaining) / ($scan_chain_count - [llength $chains]))}]
    set chain     {}
    set length    0
  }
  lappend chain {*}$unit
  incr length [llength $unit]
}
lappend chains $chain

set chain_file [open $layout_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [port_net scan_in\[$index\]]
  set elements {}
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    lappend elements [list flop [$flop getName] [dict get $domain [$flop getName]]]
  }

  if {$index == $scan_chain_count - 1 && [llength $ring_units] > 0} {
    set last_core [lindex $chain end]
    set lockup [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup]
    [$lockup findITerm CLK] connect [[$last_core findITerm CLK] getNet]
    [$lockup findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$lockup findITerm Q] connect $previous
    $lockup setLocation [[$last_core getBBox] xMin] [[$last_core getBBox] yMin]
    $lockup setPlacementStatus PLACED
    lappend elements [list lockup [$lockup getName] clk]
    foreach unit $ring_units {
      foreach flop $unit {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        lappend elements [list flop [$flop getName] ring_clk]
      }
    }
  }

  # The output port was tied low in the netlist, by cells that now go
  set output_port [$block findBTerm scan_out\[$index\]]
  set old_net [$output_port getNet]
  $output_port disconnect
  remove_dead_driver $old_net
  $output_port connect $previous

  set flop_count [llength [lsearch -all -index 0 $elements flop]]
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $flop_count"
  foreach element $elements {
    puts $chain_file "  [join $element { }]"
  }
  puts "Scan: chain $index has $flop_count flops"
  incr index
}
close $chain_file

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Flops in chain order lie close together; each run of scan_leaf_fanout gets a
# leaf buffer at its centre, and each run of 16 leaves a driver of its own
proc place_at_centre {inst members} {
  set x 0
  set y 0
  foreach member $members {
    lassign [inst_centre $member] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set count [llength $members]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set scan_enable_root [[$block findBTerm scan_en] getNet]
set buffer_master    [$db findMaster $scan_buffer]
set leaf_buffers     {}
set ordered_flops    [concat {*}$chains {*}$ring_units]
for {set first 0} {$first < [llength $ordered_flops]} {incr first $scan_leaf_fanout} {
  set members [lrange $ordered_flops $first [expr {$first + $scan_leaf_fanout - 1}]]
  set leaf [odb::dbInst_create $block $buffer_master scan_en_leaf_[llength $leaf_buffers]]
  set leaf_net [odb::dbNet_create $block scan_en_leaf_[llength $leaf_buffers]]
  [$leaf findITerm Y] connect $leaf_net
  foreach flop $members {
    set enable [$flop findITerm SE]
    $enable disconnect
    $enable connect $leaf_net
  }
  place_at_centre $leaf $members
  lappend leaf_buffers $leaf
}

set branch_count 0
for {set first 0} {$first < [llength $leaf_buffers]} {incr first 16} {
  set members [lrange $leaf_buffers $first [expr {$first + 15}]]
  set branch [odb::dbInst_create $block $buffer_master scan_en_branch_$branch_count]
  set branch_net [odb::dbNet_create $block scan_en_branch_$branch_count]
  [$branch findITerm Y] connect $branch_net
  [$branch findITerm A] connect $scan_enable_root
  foreach leaf $members {
    [$leaf findITerm A] connect $branch_net
  }
  place_at_centre $branch $members
  incr branch_count
}
puts "Scan: scan_en drives $branch_count branch buffers and [llength $leaf_buffers] leaf buffers"
