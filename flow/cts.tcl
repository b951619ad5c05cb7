# ============================================================================
# cts.tcl
# Clock trees below the trunk, timing and hold repair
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
read_db $layout_dir/placed.odb
read_sdc $sdc_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform's clock wire values are those of the thin layers; the tree
# is routed on M5 and above
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Mean of early and late clock arrival at a pin, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((?:clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no clock arrival at $pin in scene $scene"
}

proc report_clock_tree {title} {
  global macro_pins
  puts "Clock tree $title"
  foreach scene {ss ff} {
    set mean [mean_clock_arrival clk $scene]
    puts [format "  %-3s mean flip-flop arrival %6.1f ps" $scene $mean]
    report_clock_latency -clock clk -scenes $scene -digits 1
    report_clock_skew -clock clk -scenes $scene -digits 1
    report_clock_skew -clock ring_clk -scenes $scene -digits 1
    set leads {}
    foreach pin $macro_pins {
      set lead [expr {$mean - [clock_arrival $pin $scene]}]
      lappend leads $lead
      puts [format "  %-3s macro %-60s lead %6.1f ps" $scene $pin $lead]
    }
    puts [format "  %-3s macro lead min %.1f max %.1f ps" $scene \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins off the taps
# ----------------------------------------------------------------------------

# Clock gate that drives a macro clock pin, or ""
proc macro_clock_gate {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver in {"" NULL} || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# The tree builder would give the macros a tree of their own, clocked far
# from their registers. They are hung on the register tree once it is built.
# Where a clock gate drives the pin, the gate is taken off the taps instead.
set macro_iterms {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne ""} {
      set gate [macro_clock_gate $iterm]
      if {$gate ne ""} {
        [$gate findITerm CLK] disconnect
        lappend macro_gates [list $gate $iterm]
        continue
      }
      $iterm disconnect
      lappend macro_iterms $iterm
    }
  }
}
puts "Clock: [llength $macro_iterms] macro clock pins and [llength $macro_gates] macro clock gates taken off the taps"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Synthesis leaves some ports on flip-flop and gate pins, so every port gets
# a buffer of its own. Clock ports and scan_en, which case analysis holds,
# are left out.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# A gate that drives a whole request FIFO entry or window buffer spreads
# over half the core, and the tree behind it ends some 250 ps after the
# ungated registers. Each such gate is copied once for every cluster of its
# registers, and each copy stands beside its cluster at the depth of a leaf
# buffer. The copies share the enable, so they are proved as one enable.
proc split_clusters {iterms size} {
  set count [llength $iterms]
  set clusters [expr {($count + $size - 1) / $size}]
  set strips [expr {int(ceil(sqrt($clusters)))}]
  set located {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set located [lsort -integer -index 0 $located]
  set per_strip [expr {($count + $strips - 1) / $strips}]
  set result {}
  for {set first 0} {$first < $count} {incr first $per_strip} {
    set strip  [lsort -integer -index 1 [lrange $located $first [expr {$first + $per_strip - 1}]]]
    set pieces [expr {([llength $strip] + $size - 1) / $size}]
    set chunk  [expr {([llength $strip] + $pieces - 1) / $pieces}]
    for {set start 0} {$start < [llength $strip]} {incr start $chunk} {
      lappend result [lrange $strip $start [expr {$start + $chunk - 1}]]
    }
  }
  return $result
}

# Taps by location
set tap_points {}
foreach net [$block getNets] {
  if {[string match $tap_net_pattern [$net getName]]} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    lappend tap_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
}

proc nearest_tap {x y} {
  global tap_points
  set best ""
  foreach point $tap_points {
    lassign $point tap_x tap_y net
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

set gate_copies 0
set gate_moves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] in {"" NULL}} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $clock_gate_fanout} {
    $inst swapMaster [$db findMaster $clock_gate_cell]
    continue
  }
  set index 0
  foreach cluster [split_clusters $loads $clock_gate_fanout] {
    set sum_x 0
    set sum_y 0
    foreach member $cluster {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]

    # A copy takes its clock from the tap nearest its cluster. On the tap of
    # the first gate, the copies of one wide gate would load a single tap
    # with registers from half the core.
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match $tap_net_pattern [$clock_net getName]]} {
      set clock_net [nearest_tap $x $y]
    }
    if {$index == 0} {
      set gate $inst
      $gate swapMaster [$db findMaster $clock_gate_cell]
      if {$clock_net ne [[$gate findITerm CLK] getNet]} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $clock_net
        incr gate_moves
      }
    } else {
      set gate [odb::dbInst_create $block [$db findMaster $clock_gate_cell] "[$inst getName]_copy$index"]
      [$gate findITerm CLK] connect $clock_net
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      [$gate findITerm GCLK] connect $net
      foreach member $cluster {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "Clock: $gate_copies clock gate copies, at most $clock_gate_fanout registers a gate,\
  $gate_moves first gates moved to another tap"

# ----------------------------------------------------------------------------
# Tree below the taps, the clock gates and ring_clk
# ----------------------------------------------------------------------------

set tree_nets {}
foreach net [$block getNets] {
  if {[string match $tap_net_pattern [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
set tap_count [llength $tree_nets]

# A gate with no more registers than a copy drives them itself. A tree
# below it would add one buffer level to every gated register.
set direct_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {[llength [$gated getITerms]] - 1 > $clock_gate_fanout} {
    lappend tree_nets [$gated getName]
  } else {
    incr direct_gates
  }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
puts "Clock: trees on $tap_count tap nets, [expr {[llength $tree_nets] - $tap_count - 1}] gated nets and ring_clk,\
  $direct_gates gates driving their registers directly"

# The gated trees are built first, so that the trees below the taps are
# balanced against the delay behind each gate
set gated_nets [lrange $tree_nets $tap_count end-1]
set root_nets  [concat [lrange $tree_nets 0 [expr {$tap_count - 1}]] [lindex $tree_nets end]]
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew
}
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf buffers drive flip-flops and sit below a tap, not below a clock gate
proc below_tap {inst} {
  global tap_net_pattern
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[string match $tap_net_pattern [$net getName]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver in {"" NULL} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# Output pin of the clock buffer that drives this one, up to the tap
proc tree_parent {inst} {
  global tap_net_pattern
  set net [[$inst findITerm A] getNet]
  if {[string match $tap_net_pattern [$net getName]]} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver in {"" NULL} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return $driver
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers || [$inst findITerm Y] eq ""} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq ""} {
    continue
  }
  set flops 0
  foreach iterm [$output getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [below_tap $inst]} {
    lappend leaf_buffers $inst
  }
}

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# ring_clk against clk
# ----------------------------------------------------------------------------

# Shift mode times ring_clk and clk as one tester clock, but the local
# ring_clk tree ends some 250 ps before the core tree. Buffers at the
# ring_clk root bring its registers near the core mean. Functional mode
# does not see the delay, since the ring's port budgets count from
# ring_clk's own mean and its crossings ignore clock latency.
set core_mean  [mean_clock_arrival clk ss]
set ring_delay 0
while {$core_mean - [mean_clock_arrival ring_clk ss] > $ring_clock_gap && $ring_delay < $ring_delay_limit} {
  insert_buffer -net [[[$block findBTerm ring_clk] getNet] getName] -buffer_cell $ring_delay_cell \
    -buffer_name ring_clk_delay -net_name ring_clk_delayed
  estimate_parasitics -placement
  incr ring_delay
}
puts [format "Clock: %d delay buffers at the ring_clk root, ring_clk mean %.1f ps, clk mean %.1f ps" \
  $ring_delay [mean_clock_arrival ring_clk ss] $core_mean]

# Each macro gets a clock buffer of its own, fed from the input or output
# net of one of its nearest leaf buffers, whichever lands the macro nearest
# the middle of the lead window. A tree net that took the macro pins
# directly would carry their long wires and slow its registers.
set mean [mean_clock_arrival clk ss]
set aim  [expr {($macro_lead_min + $macro_lead_max) / 2.0}]
set macro_groups {}
foreach iterm $macro_iterms {
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
}
# Input or output net of one of the leaf buffers nearest (x, y) that lands a
# pin behind a driver of the given delay nearest the middle of the window
proc lead_net {x y delay} {
  global leaf_buffers macro_candidates mean aim
  set near {}
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] leaf_x leaf_y
    lappend near [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $inst]
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $near] 0 [expr {$macro_candidates - 1}]] {
    set driver [[lindex $candidate 1] findITerm Y]
    while {1} {
      set lead [expr {$mean - [clock_arrival "[[$driver getInst] getName]/Y" ss] - $delay}]
      set miss [expr {abs($lead - $aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss [$driver getNet]]
      }
      set driver [tree_parent [$driver getInst]]
      if {$driver eq ""} {
        break
      }
    }
  }
  return [lindex $best 1]
}

set buffer_master [$db findMaster $macro_clock_buffer]
set macro_buffers {}
set macro_pins {}
dict for {name iterms} $macro_groups {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [lead_net $x $y $macro_buffer_delay]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  $buffer setLocation [expr {$x - round(2.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "${name}_clock"]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
    lappend macro_pins "$name/[[$iterm getMTerm] getName]"
  }
  lappend macro_buffers $buffer
}

# A gated macro's clock gate takes the place of its clock buffer, beside
# the pin that it drives
set gate_master [$db findMaster $macro_clock_gate]
foreach entry $macro_gates {
  lassign $entry gate iterm
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $gate swapMaster $gate_master
  $gate setLocation [expr {$x - round(2.0 * $dbu)}] $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [lead_net $x $y $macro_gate_delay]
  lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend macro_buffers $gate
}
global_connect
detailed_placement
estimate_parasitics -placement

# A macro that lags the window by a few ps gets a larger buffer, and by
# more it moves one level up the tree. One that leads by more than the
# window gets a smaller buffer.
set moved 0
set resized 0
for {set round 0} {$round < $macro_rounds} {incr round} {
  set mean [mean_clock_arrival clk ss]
  foreach buffer $macro_buffers {
    if {[$buffer findITerm GCLK] ni {"" NULL}} {
      lassign {CLK GCLK} input output
      set sizes $macro_clock_gates
    } else {
      lassign {A Y} input output
      set sizes $macro_clock_buffers
    }
    foreach iterm [[[$buffer findITerm $output] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set lead  [expr {$mean - [clock_arrival $pin ss]}]
    set index [lsearch $sizes [[$buffer getMaster] getName]]
    set last  [expr {[llength $sizes] - 1}]
    if {$lead < $macro_lead_min && ($macro_lead_min - $lead < $macro_size_step || $round == $macro_rounds - 1) && $index < $last} {
      $buffer swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    } elseif {$lead < $macro_lead_min} {
      set source [[[$buffer findITerm $input] getNet] getFirstOutput]
      if {$source in {"" NULL}} {
        continue
      }
      set upper_pin [[$source getInst] findITerm A]
      if {$upper_pin in {"" NULL}} {
        continue
      }
      set upper [$upper_pin getNet]
      if {[$upper getFirstOutput] ni {"" NULL} && ![string match clk_trunk* [$upper getName]]} {
        [$buffer findITerm $input] disconnect
        [$buffer findITerm $input] connect $upper
        incr moved
      }
    } elseif {$lead > $macro_lead_max && $index > 0} {
      $buffer swapMaster [$db findMaster [lindex $sizes [expr {$index - 1}]]]
      incr resized
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach buffer $macro_buffers {
  set_dont_touch [$buffer getName]
}
puts "Clock: [llength $macro_buffers] macro clock buffers and gates, $moved moved up, $resized resized"
report_clock_tree "with macro pins"
repair_design

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# ----------------------------------------------------------------------------
# Reports, functional mode
# ----------------------------------------------------------------------------

optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_clock_tree "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach scene {ss ff} {
  report_checks -path_delay max -scene $scene -format summary -digits 1
  report_checks -path_delay min -scene $scene -format summary -digits 1
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# ----------------------------------------------------------------------------
# Hold of the scan shift paths
# ----------------------------------------------------------------------------

# Reading the shift mode drops the functional constraints, so this repair
# comes last. Its buffers sit on scan inputs, which functional mode does
# not time, and on ring_clk to clk crossings, which it bounds at one period.
read_sdc -mode shift $shift_sdc_file
define_scene shift_ff -mode shift -liberty $fast_libs
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $layout_dir/cts.odb
