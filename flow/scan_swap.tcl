# ============================================================================
# scan_swap.tcl
# Replaces every flip-flop with its scan twin
# ============================================================================

# The kit's scan replacement crashes on ASAP7, so the swap is made here on the
# database.  DFFHQNx<n> and SDFHx<n> both drive QN, so the logic keeps its
# polarity.  SI is tied to the flop's own QN until the chains are stitched
# after the first global placement.

set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped         0
set unswapped       {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
      lappend unswapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set name   [$inst getName]
  set twin   [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
  }

  set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm QN]  connect $output
  [$scan_flop findITerm SE]  connect $scan_enable_net
  [$scan_flop findITerm SI]  connect $output
  incr swapped
}

puts "Scan: $swapped flip-flops swapped for their scan twins"
if {[llength $unswapped] > 0} {
  puts "Scan: [llength $unswapped] registers have no scan twin:"
  foreach entry [lrange $unswapped 0 19] {
    puts "  $entry"
  }
  error "registers without a scan twin; synthesis must map every flip-flop to DFFHQNx<n>"
}
