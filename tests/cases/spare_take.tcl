# a copy of a final layout in which one spare takes over the nets of the nearest gate of its function
# Only the connections change. Nothing is routed, because the spare-cell check reads connectivity only.
read_db $::env(ODB)
set block [ord::get_db_block]
set spare [$block findInst $::env(SPARE)]
if {$spare eq "NULL"} { error "no spare $::env(SPARE)" }

# function and signal pins of a cell, such as AO22 A1 A2 B1 B2 Y
proc signature {master} {
  set function ""
  regexp {^([A-Z0-9]+)x} [$master getName] -> function
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { lappend pins [$mterm getName] }
  }
  return [list $function {*}[lsort $pins]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest gate of the same function, every input driven and the output loaded
set pins [signature [$spare getMaster]]
lassign [centre $spare] spare_x spare_y
set gate ""
set nearest Inf
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [signature [$inst getMaster]] ne $pins} continue
  set live 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      set live 0
      break
    }
    set others 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" || [[$other getMTerm] getIoType] eq "OUTPUT"} { incr others }
    }
    if {!$others} { set live 0 }
  }
  if {!$live} continue
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
  if {$distance < $nearest} {
    set gate $inst
    set nearest $distance
  }
}
if {$gate eq ""} { error "no gate of the function of $::env(SPARE)" }

# the spare takes every input net of the gate and drives its output net
$spare setDoNotTouch 0
$gate setDoNotTouch 0
foreach iterm [$spare getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set old [$iterm getNet]
  if {$old ne "NULL"} { $old setDoNotTouch 0 }
  set source [$gate findITerm [$mterm getName]]
  set net [$source getNet]
  $net setDoNotTouch 0
  $iterm disconnect
  if {[$mterm getIoType] eq "OUTPUT"} { $source disconnect }
  $iterm connect $net
}
write_db $::env(OUT)
puts [format "%s takes the nets of %s (%s), %.2f um away" $::env(SPARE) [$gate getName] \
  [[$gate getMaster] getName] [expr {$nearest / [$block getDbUnitsPerMicron]}]]
