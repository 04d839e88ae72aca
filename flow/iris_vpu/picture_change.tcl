set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

# the changed nets and their common extent
set names {}
set file [open $::env(NETS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name west south east north
  lappend names $name
  if {![info exists area]} {
    set area [list $west $south $east $north]
  } else {
    lassign $area w s e n
    set area [list [expr {min($w, $west)}] [expr {min($s, $south)}] [expr {max($e, $east)}] [expr {max($n, $north)}]]
  }
}
close $file
lassign $area west south east north
set margin 4.0
set area [list [expr {$west - $margin}] [expr {$south - $margin}] [expr {$east + $margin}] [expr {$north + $margin}]]

# Only the changed nets keep their wires, over the cells, with the grid hidden. The session is
# never saved.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getName] in $names || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set hidden {}
foreach layer {M8 M9 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -resolution 0.02 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  {*}$hidden $::env(PICTURE)

# the whole top with the change's area boxed on M9
set microns [$block getDbUnitsPerMicron]
lassign $area west south east north
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M9] [expr {round($west * $microns)}] \
  [expr {round($south * $microns)}] [expr {round($east * $microns)}] [expr {round($north * $microns)}]
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file rootname $::env(PICTURE)]_top.png
