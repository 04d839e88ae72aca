set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# one corner alone, in the order sign-off reads it
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    if {$group ne "SEQ"} {
      read_liberty $library
      continue
    }

    # The clock gates' arcs lose their enable condition. OpenSTA passes no rising edge through a gate
    # whose test enable is held at 1, which in shift leaves the gated registers out of the mean
    # arrival that sign-off takes over them.
    set file [open $library]
    set text [read $file]
    close $file
    if {![regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]} {
      error "$library: no clock gate arc with the enable condition"
    }
    set file [file tempfile copy .lib]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
    file delete $copy
  }
}
if {[info exists ::env(LANE_VIEWS)]} {
  read_liberty $::env(LANE_VIEWS)/iris_lane_$corner.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# layout
foreach lef [concat [glob $platform/lef/asap7_tech_1x_*.lef] [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]]] {
  read_lef $lef
}
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)
read_spef $::env(SPEF)
