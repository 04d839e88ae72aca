set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set band [expr {5.4 * [$block getDbUnitsPerMicron]}]

# Flops go in rows of a snake over bands of 5.4 um, turning at each band.
proc snake {flops band southward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set eastward 1
  set bands [lsort -integer [dict keys $rows]]
  if {$southward} { set bands [lreverse $bands] }
  foreach row $bands {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

set scan_enable [[$block findBTerm scan_en] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]

# The tie that held the scan outputs low before stitching goes with its net.
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_out[$chain]]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] { lappend ties [$iterm getInst] }
    odb::dbNet_destroy $tied
  }
}
foreach tie [lsort -unique $ties] {
  if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
}

# four strips of equal count, west to east
# Each chain runs south down the west half of its strip and back north up the east half, so
# that both its ends lie at the port edge.
set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] [snake [lrange $strip $half end] $band 0]]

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
