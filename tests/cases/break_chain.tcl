#!/usr/bin/env tclsh
# usage: break_chain.tcl NETLIST CHAIN_MAP CHAIN POSITION OUTPUT (POSITION counts from 1)

lassign $argv netlist map chain position output

set file [open $map]
set current -1
set index 0
set flop ""
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    set index 0
    continue
  }
  if {$current == $chain && [incr index] == $position} {
    set flop [string trim $line]
    break
  }
}
close $file
if {$flop eq ""} {
  puts stderr "chain $chain has no flop $position in $map"
  exit 1
}

# the map keeps the database's escapes, the netlist an escaped identifier
set file [open $netlist]
set text [read $file]
close $file
set name "\\[string map {\\ {}} $flop] "
set start [string first "$name (" $text]
if {$start < 0} {
  puts stderr "$flop not found in $netlist"
  exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $instance {.SI()} broken]} {
  puts stderr "$flop has no scan input"
  exit 1
}

set file [open $output w]
puts -nonewline $file [string replace $text $start $end $broken]
close $file
puts "scan input of $flop, flop $position of chain $chain, left open"
