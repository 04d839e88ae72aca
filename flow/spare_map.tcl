read_db $::env(ODB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([^_]+)_} $name -> island]} continue
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] [format %.3f [expr {[$box xMin] / $microns}]] \
    [format %.3f [expr {[$box yMin] / $microns}]] [$inst getOrient] $island]
}
if {![llength $rows]} { error "no spare cell in [$block getName]" }

set map [open $::env(MAP) w]
puts $map [join {instance cell x_um y_um orient island} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $map [join $row \t]
}
close $map
puts "[llength $rows] spares written to $::env(MAP)"
