# ============================================================================
# eco1.tcl
# Request parity added to the release 1.0 layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set start_db  $::env(ECO_BASE_DB)
set cone_file $::env(ECO_CONE)
source [file join [file dirname [info script]] start.tcl]

source $cone_file

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc base_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: base instance $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $inst_name/$pin has no net"
  }
  return $iterm
}

# New names carry the database's escapes for brackets, as the start's do, so
# that parasitics written for them read back onto the netlist
proc db_name {name} {
  return [string map {"\\" "\\" "\[" "\\[" "\]" "\\]"} $name]
}

proc new_net {name} {
  set name [db_name $name]
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc new_cell {name master_name x y} {
  set name [db_name $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name exists already"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# State of the start
# ----------------------------------------------------------------------------

set base_insts [$block getInsts]
set base_count [llength $base_insts]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
global_route -start_incremental

# Nets whose pins change are routed again
set touched {}
proc touch {net} {
  global touched
  if {![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# ----------------------------------------------------------------------------
# Boundary of the new logic in the base
# ----------------------------------------------------------------------------

# A net that several base registers take at D is read at the one with the
# most setup slack
set net_map {}
set net_xy {}
foreach entry $eco_boundary {
  lassign $entry name kind places
  if {$kind eq "formed"} {
    continue
  }
  if {$kind eq "port"} {
    # An input is read behind its port buffer
    set bterm [$block findBTerm [lindex $places 0 0]]
    if {$bterm eq "NULL"} {
      error "ECO: no port [lindex $places 0 0]"
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "ECO: input [lindex $places 0 0] has no port buffer"
    }
    set output [$buffer findITerm Y]
    dict set net_map $name [$output getNet]
    dict set net_xy $name [pin_xy $output]
    continue
  }
  set best ""
  set best_slack -1e9
  foreach place $places {
    lassign $place inst_name pin
    set iterm [base_iterm $inst_name $pin]
    set slack [get_property [get_pins "$inst_name/$pin"] slack_max]
    if {$best eq "" || $slack > $best_slack} {
      set best $iterm
      set best_slack $slack
    }
  }
  dict set net_map $name [$best getNet]
  dict set net_xy $name [pin_xy $best]
}

# ----------------------------------------------------------------------------
# Parity tree of the request fields
# ----------------------------------------------------------------------------

# Each field bit is read where the FIFO entry with the most setup slack takes
# it. The tree pairs bits 2j and 2j+1 at every level, as the patched RTL
# does, so that each of its nodes has an equal one in the synthesized
# netlist, and each gate sits between its two inputs.
set parity_cell        XOR2x1_ASAP7_75t_SL
set eco_parity_bits    380
set eco_fifo_depth     8
set eco_parity_pattern {u_format.g_entry[%d].data_q[%d]$_DFF_P_}
set eco_parity_node    {u_format.g_parity_level[%d].g_node[%d].g_pair.pair}
set leaves {}
for {set bit 0} {$bit < $eco_parity_bits} {incr bit} {
  set best ""
  set best_slack -1e9
  for {set entry 0} {$entry < $eco_fifo_depth} {incr entry} {
    set inst_name [format $eco_parity_pattern $entry $bit]
    set iterm [base_iterm $inst_name D]
    set slack [get_property [get_pins "$inst_name/D"] slack_max]
    if {$best eq "" || $slack > $best_slack} {
      set best $iterm
      set best_slack $slack
    }
  }
  lappend leaves [concat [list [$best getNet]] [pin_xy $best]]
}

set parity_count 0
set level 0
while {[llength $leaves] > 1} {
  set next {}
  for {set node 0} {2 * $node < [llength $leaves]} {incr node} {
    if {2 * $node + 1 == [llength $leaves]} {
      lappend next [lindex $leaves end]
      continue
    }
    set left  [lindex $leaves [expr {2 * $node}]]
    set right [lindex $leaves [expr {2 * $node + 1}]]
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
    set y [expr {([lindex $left 2] + [lindex $right 2]) / 2}]
    set inst [new_cell "eco1_parity_${level}_$node" $parity_cell $x $y]
    set net [new_net [format $eco_parity_node $level $node]]
    incr parity_count
    [$inst findITerm A] connect [lindex $left 0]
    [$inst findITerm B] connect [lindex $right 0]
    [$inst findITerm Y] connect $net
    touch [lindex $left 0]
    touch [lindex $right 0]
    lappend next [list $net $x $y]
  }
  set leaves $next
  incr level
}

set root [lindex $leaves 0]
foreach entry $eco_boundary {
  lassign $entry name kind places
  if {$kind eq "formed"} {
    dict set net_map $name [lindex $root 0]
    dict set net_xy $name [lrange $root 1 2]
  }
}
puts "ECO: parity tree of $eco_parity_bits bits, $parity_count gates"

# ----------------------------------------------------------------------------
# Output ports
# ----------------------------------------------------------------------------

# Each port keeps its output buffer, whose input leaves the tie cell for the
# new logic
set port_buffers {}
foreach entry $eco_outputs {
  lassign $entry port net_name
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "ECO: $port is not driven by a buffer"
  }
  set input [$buffer findITerm A]
  set tie ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [[$iterm getInst] getMaster]
    }
  }
  if {$tie eq "" || ![string match TIE* [$tie getName]]} {
    error "ECO: the buffer of $port is not driven by a tie cell"
  }
  dict set port_buffers $port [list $buffer $net_name]
  dict set net_xy $net_name [pin_xy $input]
}

# ----------------------------------------------------------------------------
# Cells of the cone
# ----------------------------------------------------------------------------

# Start positions are found by moving each cell to the mean of its nets'
# pins a number of times, with the boundary pins held. Each new register is
# then drawn hard to the nearest base register on its clock, which keeps its
# stub on that leaf net short, and the rest follow.
proc spread {rounds} {
  global eco_cells cell_xy net_xy anchor_xy
  for {set round 0} {$round < $rounds} {incr round} {
    set net_sum {}
    foreach cell $eco_cells {
      lassign $cell name master connections
      lassign [dict get $cell_xy $name] x y
      foreach {pin net} $connections {
        lassign [expr {[dict exists $net_sum $net] ? [dict get $net_sum $net] : {0 0 0}}] sx sy count
        dict set net_sum $net [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      }
    }
    dict for {net sum} $net_sum {
      if {[dict exists $net_xy $net]} {
        lassign $sum sx sy count
        lassign [dict get $net_xy $net] fx fy
        dict set net_sum $net [list [expr {$sx + 4 * $fx}] [expr {$sy + 4 * $fy}] [expr {$count + 4}]]
      }
    }
    set moved {}
    foreach cell $eco_cells {
      lassign $cell name master connections
      lassign [dict get $cell_xy $name] x y
      set sx 0.0
      set sy 0.0
      set count 0
      foreach {pin net} $connections {
        lassign [dict get $net_sum $net] nx ny nc
        if {$nc > 1} {
          set sx [expr {$sx + ($nx - $x) / double($nc - 1)}]
          set sy [expr {$sy + ($ny - $y) / double($nc - 1)}]
          incr count
        }
      }
      if {[dict exists $anchor_xy $name]} {
        lassign [dict get $anchor_xy $name] ax ay
        set sx [expr {$sx + 16 * $ax}]
        set sy [expr {$sy + 16 * $ay}]
        incr count 16
      }
      dict set moved $name [expr {$count > 0 ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : [list $x $y]}]
    }
    set cell_xy $moved
  }
}

set core [$block getCoreArea]
set cell_xy {}
foreach cell $eco_cells {
  dict set cell_xy [lindex $cell 0] [list [expr {([$core xMin] + [$core xMax]) / 2}] \
                                         [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set anchor_xy {}
spread 40

set sibling_clock {}
foreach entry $eco_clock_siblings {
  lassign $entry name siblings
  lassign [dict get $cell_xy $name] x y
  set best ""
  foreach sibling $siblings {
    set iterm [base_iterm $sibling CLK]
    lassign [pin_xy $iterm] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
      dict set anchor_xy $name [list $sx $sy]
    }
  }
  dict set sibling_clock $name $best
}
spread 40

foreach cell $eco_cells {
  lassign $cell name master connections
  lassign [dict get $cell_xy $name] x y
  if {[lsearch -exact $eco_new_registers $name] >= 0} {
    set master [regsub {^DFFHQNx} $master SDFHx]
  }
  set inst [new_cell $name $master $x $y]
  foreach {pin net_name} $connections {
    if {[dict exists $net_map $net_name]} {
      set net [dict get $net_map $net_name]
      touch $net
    } else {
      set net [new_net $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    $iterm connect $net
  }
}
puts "ECO: [llength $eco_cells] cells of the cone, [dict size $net_map] boundary nets"

dict for {port item} $port_buffers {
  lassign $item buffer net_name
  set input [$buffer findITerm A]
  touch [$input getNet]
  $input disconnect
  $input connect [new_net $net_name]
  touch [[$block findBTerm $port] getNet]
  puts "ECO: $port driven through [$buffer getName] from $net_name"
}

# ----------------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------------

# Each new register joins the leaf net of the base register that it was
# placed beside
dict for {name best} $sibling_clock {
  set inst [$block findInst $name]
  set clock_net [$best getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  lassign [$inst getLocation] x y
  lassign [pin_xy $best] sx sy
  puts [format "ECO: %s clocked from %s, %.1f um from %s" $name [$clock_net getName] \
          [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}] [[$best getInst] getName]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The new registers take the scan twins of their flip-flops. Each joins a
# chain behind its nearest clk flip-flop and shares that flip-flop's scan
# enable. Only chains short enough to stay within two flip-flops of the
# shortest are open to it, so the chains stay balanced. A synchronizer's
# first stage keeps its second stage behind it.
# The list keeps its lines as written, since its names carry the database's
# escapes
set headers {}
set chain_file [open $::env(ECO_BASE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index input output count]} {
    lappend headers [list $index $input $output $count]
    set members($index) {}
  } elseif {[regexp {^\s+(\S+) (\S+) (\S+)$} $line -> kind element clock]} {
    lappend members($index) [list $kind $element $clock]
  } else {
    error "ECO: unread line in the chain list: $line"
  }
}
close $chain_file
set chains {}
foreach header $headers {
  lappend chains [list $header $members([lindex $header 0])]
}

foreach name $eco_new_registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set lengths {}
  foreach chain $chains {
    lappend lengths [lindex $chain 0 3]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $lengths $index] > $shortest + 1} {
      continue
    }
    set elements [lindex $chains $index 1]
    for {set position 0} {$position < [llength $elements] - 1} {incr position} {
      lassign [lindex $elements $position] kind element clock
      lassign [lindex $elements [expr {$position + 1}]] next_kind
      if {$kind ne "flop" || $next_kind ne "flop" || $clock ne "clk" || [string match $synchronizer_pattern $element]} {
        continue
      }
      set candidate [$block findInst $element]
      if {$candidate eq "NULL"} {
        error "ECO: chain flip-flop $element not found"
      }
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $position]
        set best_distance $distance
      }
    }
  }
  lassign $best index position
  set elements [lindex $chains $index 1]
  set previous [$block findInst [lindex $elements $position 1]]
  set next     [$block findInst [lindex $elements [expr {$position + 1}] 1]]

  set next_input [$next findITerm SI]
  set scan_net [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SI] connect $scan_net
  $next_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  touch $scan_net
  touch [[$previous findITerm SE] getNet]

  lset chains $index 1 [linsert $elements [expr {$position + 1}] [list flop [$inst getName] clk]]
  lset chains $index 0 3 [expr {[lindex $chains $index 0 3] + 1}]
  puts [format "ECO: %s in chain %d behind %s, %.1f um away" $name $index [$previous getName] \
          [expr {$best_distance / 1000.0}]]
}

set chain_file [open $layout_dir/scan_chains.txt w]
foreach chain $chains {
  lassign [lindex $chain 0] index input output count
  puts $chain_file "chain $index $input $output $count"
  foreach element [lindex $chain 1] {
    lassign $element kind name clock
    puts $chain_file "  $kind $name $clock"
  }
}
close $chain_file

# ----------------------------------------------------------------------------
# Placement of the new cells on free sites
# ----------------------------------------------------------------------------

# Every start cell is locked, so that only the new cells move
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

# The repair stage that follows works on the new logic alone. Start cells
# and nets are held, since the base's repair left its last few endpoints
# under its margin on purpose and would only pile up buffers on them again.
foreach inst $base_insts {
  $inst setDoNotTouch 1
}
set base_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr base_nets
  }
}
puts "ECO: $base_count start cells and $base_nets start nets held for the repair"

set added [expr {[llength [$block getInsts]] - $base_count}]
puts "ECO: $added cells added, [dict size $touched] start nets routed again"

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------

set stage_name   eco1
set stage_db     $layout_dir/routed.odb
set touched_nets $touched
source [file join [file dirname [info script]] reroute.tcl]

set new_inputs {}
foreach name $eco_new_registers {
  lappend new_inputs [get_pins "$name/D"]
}
report_checks -path_delay max -to $new_inputs -format full -digits 1
report_checks -path_delay max -to [get_ports {req_data[380]}] -format full -digits 1
