read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# the change: spares taken, nets made, pins disconnected and connected
set actions {}
set taken {}
set change [open $::env(CHANGE)]
foreach line [split [read $change] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -regexp -matchvar words -- $line {
    {^take (\S+)$} { lappend taken [lindex $words 1] }
    {^net (\S+)$} { lappend actions [list net [lindex $words 1]] }
    {^disconnect (\S+) (\S+)$} { lappend actions [list disconnect {*}[lrange $words 1 end]] }
    {^connect (\S+) (\S+) (\S+)$} { lappend actions [list connect {*}[lrange $words 1 end]] }
    default { error "$::env(CHANGE): unreadable line '$line'" }
  }
}
close $change

proc find_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} { error "no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$instance has no pin $pin" }
  return $iterm
}

# Each taken spare must still be one: every input on its island's tie net, no load.
foreach spare $taken {
  if {![regexp {^spare_([^_]+)_\d+$} $spare -> island]} { error "$spare is no spare cell" }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} { error "no spare $spare" }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![string match spare_${island}_* [$net getName]]} {
        error "$spare/[[$iterm getMTerm] getName] is not on a tie net of its island"
      }
    } elseif {$net ne "NULL"} {
      error "$spare/[[$iterm getMTerm] getName] is already on [$net getName]"
    }
  }
  $inst setDoNotTouch 0
}

# The nets whose pins change lose their wires and are routed again, incrementally from their
# global routes, on M2 to M6 and the pins' M1, so that M7 and its vias keep their masks. No
# instance is added, removed, moved or resized.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set touched [dict create]
set tie_nets [dict create]
foreach action $actions {
  if {[lindex $action 0] eq "net"} {
    set name [lindex $action 1]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    odb::dbNet_create $block $name
    dict set touched $name 1
    puts "net $name"
    continue
  }
  lassign $action kind instance pin net_name
  set iterm [find_iterm $instance $pin]
  set old [$iterm getNet]
  if {$kind eq "disconnect"} {
    if {$old eq "NULL"} { error "$instance/$pin is not connected" }
    dict set touched [$old getName] 1
    # the islands' tie nets are kept from the repairs, and are kept so again after the change
    if {[$old isDoNotTouch]} {
      if {![string match spare_* [$old getName]]} { error "[$old getName] is marked do-not-touch" }
      $old setDoNotTouch 0
      dict set tie_nets [$old getName] 1
    }
    $iterm disconnect
    puts "disconnect $instance/$pin from [$old getName]"
  } else {
    if {$old ne "NULL"} { error "$instance/$pin is still on [$old getName]" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    $iterm connect $net
    dict set touched $net_name 1
    puts "connect $instance/$pin to $net_name"
  }
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach spare $taken {
  [$block findInst $spare] setDoNotTouch 1
}
foreach name [dict keys $tie_nets] {
  [$block findNet $name] setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_r16_congestion.rpt

# The detailed router would move other nets' wires to make room, so every other routed net is held
# as fixed while the changed nets are routed, and set back to routed after.
set held {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend held $net
  }
}
puts "[llength $held] other nets held"
detailed_route -top_routing_layer M6 -output_drc $::env(REPORTS)/eco_r16_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held {
  $net setWireType ROUTED
}

# the nets that the change routed, with their extent for the checks and pictures around them
set nets [open $::env(NETS) w]
puts $nets [join {net x_min_um y_min_um x_max_um y_max_um} \t]
set microns [expr {double([$block getDbUnitsPerMicron])}]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "$name is not routed" }
  set box [$wire getBBox]
  puts $nets [join [list $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {$value / $microns}]
  }]] \t]
}
close $nets

write_db $::env(OUT_ODB)
