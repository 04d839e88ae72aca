source [file join [file dirname [info script]] spare_change.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# spares taken by a metal-only change, marked in a last column where the level has one
set taken {}
set change [expr {[info exists ::env(CHANGE)] && $::env(CHANGE) ne ""}]
if {$change} {
  set taken [read_spare_change $::env(CHANGE)]
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([^_]+)_} $name -> island]} continue
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] [format %.3f [expr {[$box xMin] / $microns}]] \
    [format %.3f [expr {[$box yMin] / $microns}]] [$inst getOrient] $island {*}[expr {!$change ? {} : $name in $taken ? "taken" : "spare"}]]
}
if {![llength $rows]} { error "no spare cell in [$block getName]" }
foreach name $taken {
  if {[lsearch -exact -index 0 $rows $name] < 0} { error "$::env(CHANGE) takes $name, which is no spare cell of [$block getName]" }
}

set map [open $::env(MAP) w]
puts $map [join [list instance cell x_um y_um orient island {*}[expr {$change ? "state" : ""}]] \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $map [join $row \t]
}
close $map
puts "[llength $rows] spares written to $::env(MAP), [llength $taken] of them taken"
