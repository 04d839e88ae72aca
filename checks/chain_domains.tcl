# The top's registers by the functional clock that captures them, one line each ("clock register"),
# for checks/chain_crossings.py. Reads the final database with the lane's slow view and the
# functional constraints.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(LANE_LIB)
read_db $::env(ODB)
read_sdc $::env(SDC)
set out [open $::env(OUT) w]
foreach clk {clk ring_clk} {
  set regs [get_cells [all_registers -clock $clk]]
  if {[llength $regs] == 0} {
    error "no register is captured by $clk"
  }
  foreach reg $regs {
    puts $out "$clk [get_full_name $reg]"
  }
}
close $out
