read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

proc microns {value origin} {
  format %.3f [expr {($value - $origin) / $::scale}]
}

proc box_fields {box} {
  list [[$box getTechLayer] getName] [microns [$box xMin] $::x0] [microns [$box yMin] $::y0] \
    [microns [$box xMax] $::x0] [microns [$box yMax] $::y0]
}

set rows [open $::env(ROWS).part w]
puts $rows [join [list outline [microns [$die xMax] $x0] [microns [$die yMax] $y0]] \t]

# signal and supply pins as placed
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set use [string tolower [$bterm getSigType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $rows [join [concat pin [list $name $direction $use] [box_fields $box]] \t]
      incr shapes
    }
  }
  if {!$shapes} {
    puts $rows [join [list pin $name $direction $use none] \t]
  }
}

# supply straps as routed
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      puts $rows [join [concat strap [list [$net getName]] [box_fields $box]] \t]
    }
  }
}

close $rows
file rename -force $::env(ROWS).part $::env(ROWS)
