read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  error "$::env(ODB) has no core area"
}

# cell area by kind
# Fill and decap cells only take what is left over, so they are counted apart and left out of the
# utilization. Every other cell must be placed.
set area [dict create logic 0.0 tap 0.0 macro 0.0 fill 0.0]
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[string match *FILLER* $name] || [string match *DECAP* $name]} {
    set kind fill
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } else {
    set kind logic
  }
  if {$kind ne "fill" && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  dict set area $kind [expr {[dict get $area $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $unplaced]} {
  error "[llength $unplaced] cells are not placed, among them [lrange $unplaced 0 2]"
}
if {[dict get $area logic] == 0.0} {
  error "$::env(ODB) has no logic cells"
}

set used [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set rows [open $::env(ROWS) w]
puts $rows [format "%-10s %-20s %10s %10s %10s %10s %10s %10s %8s" level outline die_um2 core_um2 logic_um2 tap_um2 macro_um2 fill_um2 util_%]
puts $rows [format "%-10s %-20s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %8.1f" $level \
  "[ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]]" \
  [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}] $core_area \
  [dict get $area logic] [dict get $area tap] [dict get $area macro] [dict get $area fill] [expr {100.0 * $used / $core_area}]]
close $rows
