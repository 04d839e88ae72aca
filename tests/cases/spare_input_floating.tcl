# a copy of a final layout with one input of one spare taken off its tie net
read_db $::env(ODB)
set inst [[ord::get_db_block] findInst $::env(SPARE)]
if {$inst eq "NULL"} { error "no spare $::env(SPARE)" }
set iterm [$inst findITerm $::env(PIN)]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$::env(SPARE)/$::env(PIN) is no connected pin" }
$inst setDoNotTouch 0
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
write_db $::env(OUT)
puts "$::env(SPARE)/$::env(PIN) left floating"
