set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

# the supply mesh over the south-west corner: M7 to M9 only
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area {0 0 110 110} -resolution 0.1 -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
