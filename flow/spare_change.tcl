# spares named by the take lines of a metal-only change file
# Net, connect and disconnect lines are only checked for their form, because the layout shows their effect.
proc read_spare_change {path} {
  set taken {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set text [string trim [lindex [split $line #] 0]]
    if {$text eq ""} continue
    if {[regexp {^take\s+(\S+)$} $text -> name]} {
      if {$name in $taken} {
        close $file
        error "$path line $number: $name is taken twice"
      }
      lappend taken $name
    } elseif {![regexp {^(net\s+\S+|connect(\s+\S+){3}|disconnect(\s+\S+){2})$} $text]} {
      close $file
      error "$path line $number: unreadable line '$line'"
    }
  }
  close $file
  return $taken
}
