set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# The RTL holds the top's scan outputs low through a tie and buffers, which go with their nets.
proc signal_pins {inst output} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] != $output} continue
    set iterm
  }
}
proc unloaded {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

set candidates {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_out[$chain]]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    lappend candidates {*}[lmap iterm [$tied getITerms] {[$iterm getInst] getName}]
  }
}
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL" || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
  set output [[lindex [signal_pins $inst 1] 0] getNet]
  if {$output ne "NULL" && ![unloaded $output]} continue
  set inputs [lmap iterm [signal_pins $inst 0] {$iterm getNet}]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
  foreach net $inputs {
    if {$net ne "NULL"} { lappend candidates {*}[lmap iterm [$net getITerms] {[$iterm getInst] getName}] }
  }
}

# the top's scan flops, south to north
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]

# eight strips of equal count, south to north
# Each chain runs east along the south half of its strip and back west along the north half, so
# that both its ends lie at the pins on the west edge. A synchronizer's first stage never ends a
# chain, because its output may be metastable in the capture cycle.
set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
  while {[string match *_sync.meta* [[lindex $order end 0] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  set port [$block findBTerm scan_in[$chain]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in[$chain]]
    $port connect $previous
  }
  puts $map "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    set inst [lindex $flop 0]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $map "  [$inst getName]"
  }

  # the chain's output is its last flop gated by the scan enable
  set output [odb::dbNet_create $block scan_out[$chain]]
  [$block findBTerm scan_out[$chain]] connect $output
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output
}
close $map
global_connect
puts "scan chains: $total flops in $chain_count chains"
