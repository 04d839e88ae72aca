source [file join [file dirname [info script]] view_corner.tcl]

set ::clock_tree_built 1

# every answer of the helper, in the order of the calls
# The constraints source the helper themselves, which defines its procedures anew, so the
# recording wrapper goes in after each time that it is sourced.
set references [open $::env(REFERENCES).part w]
proc at_mean_arrival_recorded {clock} {
  set words [at_mean_arrival_helper $clock]
  set at [lsearch -exact $words -reference_pin]
  set pin [expr {$at < 0 ? "" : [get_full_name [lindex $words $at+1]]}]
  puts $::references [join [list $clock $pin] \t]
  puts "at_mean_arrival $clock at $::corner: [expr {$pin eq "" ? "no register" : $pin}]"
  return $words
}
proc wrap_helper {command args} {
  if {[file normalize [lindex $command end]] ne "/opt/signoff/sdc.tcl"} return
  rename ::at_mean_arrival ::at_mean_arrival_helper
  interp alias {} ::at_mean_arrival {} at_mean_arrival_recorded
}
trace add execution source leave wrap_helper
source $::env(SDC)
close $references

if {[info commands ::at_mean_arrival_helper] eq ""} {
  error "$::env(SDC) did not source the helper"
}
file rename -force $::env(REFERENCES).part $::env(REFERENCES)
