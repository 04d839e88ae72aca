set platform $::env(FLOW_HOME)/platforms/asap7

foreach lef [concat [glob $platform/lef/asap7_tech_1x_*.lef] [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]]] {
  read_lef $lef
}
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's RC settings, which the
# flow's own extraction leaves out.
set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {!$cuts} {
  error "$platform/setRC.tcl sets no via resistance"
}

# ASAP7 has one set of extraction rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF).part
file rename -force $::env(SPEF).part $::env(SPEF)
