set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Each island is drawn as an M9 box 1 um outside its cells, with the signal wiring hidden. The
# session is never saved.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> island]} continue
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $island]} {
    lassign [dict get $boxes $island] west south east north
    set edges [list [expr {min($west, [$box xMin])}] [expr {min($south, [$box yMin])}] \
      [expr {max($east, [$box xMax])}] [expr {max($north, [$box yMax])}]]
  }
  dict set boxes $island $edges
}
set layer [[ord::get_db_tech] findLayer M9]
dict for {island edges} $boxes {
  lassign $edges west south east north
  odb::dbObstruction_create $block $layer [expr {$west - $microns}] [expr {$south - $microns}] \
    [expr {$east + $microns}] [expr {$north + $microns}]
}
puts "[dict size $boxes] islands marked"

set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  {*}$hidden $::env(PICTURE)
