set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)

# one corner only
# With a second corner loaded, every arc of the model takes the slow clock-to-output.
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(LANE_VIEWS)/iris_lane_$corner.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# no source latency, which the parent's tree supplies
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name iris_vpu_$corner -cell_name iris_vpu $out_dir/iris_vpu_$corner.lib

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
