# a copy of a final layout with every cell of one spare island removed
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
set net [$block findNet spare_$::env(ISLAND)_low]
if {$net ne "NULL"} { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {[string match spare_$::env(ISLAND)_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} { error "no spare of island $::env(ISLAND)" }
write_db $::env(OUT)
puts "island $::env(ISLAND): $removed spares removed"
