source [file join [file dirname [info script]] .. flow view_corner.tcl]
set constraints $::env(CONSTRAINTS)

# the project's constraints measure the tree through the helper; the view's must do without it
if {$constraints eq "project"} {
  set ::clock_tree_built 1
} elseif {$constraints ne "view"} {
  error "CONSTRAINTS must be view or project"
}
read_sdc $::env(SDC)
if {$constraints eq "view" && ([llength [info commands ::*mean*_arrival]] || [namespace exists ::clock_arrival])} {
  error "$::env(SDC) brought in the mean arrival helper"
}
set_propagated_clock [all_clocks]

# A load set by the constraints is timed only once the parasitics are read again.
read_spef $::env(SPEF)

# worst setup and hold slack through each port
# The port's own slack is the worst of the paths through it, and is read at once, where a path
# search from each port took minutes at the top.
set rows [open $::env(ROWS).part w]
puts $rows [join {level mode constraints corner port "setup (ps)" "hold (ps)"} \t]
set budgets 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set slacks {}
  foreach delay {max min} {
    set slack [get_property $port slack_$delay]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.3f $slack] : "-"}]
  }
  if {$slacks ne {- -}} {
    incr budgets
  }
  puts $rows [join [list $::env(LEVEL) $::env(MODE) $constraints $corner [get_full_name $port] {*}$slacks] \t]
}
close $rows

if {!$budgets} {
  error "no port of $::env(SDC) has a timed path"
}
file rename -force $::env(ROWS).part $::env(ROWS)
