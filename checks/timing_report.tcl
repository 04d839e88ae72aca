set mode $::env(MODE)
set corner $::env(CORNER)
set stem [file rootname $::env(ROWS)]
set platform $::env(FLOW_HOME)/platforms/asap7

# the flat block, with the clock figures of the project's check
# Both netlists are given only for the flat block. The clock check loads the design, writes its
# own rows and leaves the design loaded for the sections below.
if {[info exists ::env(LANE_NETLIST)]} {
  set level flat
  source [file join [file dirname [info script]] clock_check.tcl]
} else {
  set level $::env(LEVEL)

  # one corner a session
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  if {$level eq "iris_vpu"} {
    read_liberty $::env(LANE_LIB)
  }
  read_db $::env(ODB)

  set in [open $::env(SPEF)]
  set head [read $in 400]
  close $in
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $level} {
    error "$::env(SPEF) holds no parasitics of $level"
  }

  # The extraction comes first, so that the budgets' reference registers are chosen on it.
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

set report [open $stem.rpt.part w]
set table [open $stem.tsv.part w]
puts $table [join {level mode corner section fields} \t]

proc row {section args} {
  puts $::table [join [list $::level $::mode $::corner $section {*}$args] \t]
}

# the tool's own notes are left out of the report
proc plain {text} {
  join [lsearch -all -inline -not -regexp [split $text "\n"] {^\[(INFO|WARNING) }] "\n"
}

proc ps {value} {
  format %.1f $value
}

# worst slack, total negative slack and failing endpoints of some paths
# Each failing endpoint counts once, by its worst path.
proc measure {check args} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $worst]} {
    return {}
  }
  set worst [lindex [lsort -real -index 0 [lmap path $worst { list [get_property $path slack] $path }]] 0 1]
  set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 {*}$args]
  set failing [lmap path $failing { expr {[get_property $path slack] < 0 ? $path : [continue]} }]
  set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing { get_property $path slack }]]
  return [list $worst [get_property $worst slack] $tns [llength $failing]]
}

puts $report "$level, $mode mode, $corner corner"
puts $report ""

# whole design
puts $report "Slack"
foreach check {setup hold} {
  set found [measure $check]
  if {![llength $found]} {
    error "no timed $check path"
  }
  lassign $found path wns tns failing
  row total $check [ps $wns] [ps $tns] $failing [get_full_name [get_property $path endpoint]]
  puts $report [format "  %-6s WNS %8s ps  TNS %10s ps  %6d failing endpoints" $check [ps $wns] [ps $tns] $failing]
}
puts $report ""

# slack by clock group, launch clock to capture clock
puts $report "Slack by clock group"
puts $report [format "  %-10s %-10s %-6s %9s %9s  %s" launch capture check "WNS (ps)" failing "worst endpoint"]
set groups 0
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach launch $clock_names {
  foreach capture $clock_names {
    foreach check {setup hold} {
      set found [measure $check -from [get_clocks $launch] -to [get_clocks $capture]]
      if {![llength $found]} continue
      lassign $found path wns tns failing
      set endpoint [get_full_name [get_property $path endpoint]]
      row group $launch $capture $check [ps $wns] [ps $tns] $failing $endpoint
      puts $report [format "  %-10s %-10s %-6s %9s %9d  %s" $launch $capture $check [ps $wns] $failing $endpoint]
      incr groups
    }
  }
}
if {!$groups} {
  error "no path between any two clocks"
}
puts $report ""

# port budgets by interface
# A port of no interface fails the report, so that a new port cannot go unreported. Clock pins and
# the test controls, which are held by case analysis, carry no budget.
if {$level eq "iris_lane"} {
  set interfaces {
    issue {iss_*} load {ld_*} reset {rst} configuration {cfg_rm*} writeback {wb_*} credit {crd_*}
    store {st_*} scan {scan_in* scan_out*}
  }
  set unbudgeted {clk test_mode scan_en VDD VSS}
} else {
  set interfaces {
    dispatch {disp_*} completion {cmpl_*} load/store {lsu_*} ring {ring_in_* ring_out_*}
    reset {rst_n ring_rst_n} scan {scan_in* scan_out*}
  }
  set unbudgeted {clk ring_clk scan_clk* test_mode scan_en VDD VSS}
}
set grouped {}
foreach {interface patterns} $interfaces {
  lappend grouped {*}[lmap port [get_ports $patterns] { get_full_name $port }]
}
set stray {}
foreach port [lmap port [get_ports *] { get_full_name $port }] {
  set bus [regsub {\[\d+\]$} $port ""]
  if {$port in $grouped || [llength [lmap pattern $unbudgeted { expr {[string match $pattern $bus] ? 1 : [continue]} }]]} continue
  lappend stray $port
}
if {[llength $stray]} {
  error "ports in no interface: [lrange $stray 0 9]"
}

# The budget is read from the worst path's own report, so it is the one that the constraints gave
# that port in this mode.
proc budget {path check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  with_output_to_variable text {
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -path_delay $delay -format full -digits 1
  }
  # The resets are bounded by a maximum delay from the pin instead.
  if {[regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+(max|min)_delay$} $text -> value bound]} {
    return "$bound [format %.1f $value]"
  }
  if {![regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $text -> value]} {
    error "no external delay in the report of the path to [get_full_name [get_property $path endpoint]]"
  }
  format %.1f [expr {abs($value)}]
}

puts $report "Port budgets"
puts $report [format "  %-14s %-4s %-6s %12s %9s %8s  %s" interface dir check "budget (ps)" "WNS (ps)" failing "worst port"]
set budgets 0
foreach {interface patterns} $interfaces {
  foreach direction {input output} {
    set ports [get_ports $patterns -filter "direction == $direction"]
    if {![llength $ports]} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set found {}
    foreach check {setup hold} {
      dict set found $check [measure $check $side $ports]
    }

    # A port group with no timed path must be held constant by the mode, as the scan outputs are
    # while the scan enable is low. Otherwise it has lost its constraints.
    if {![llength [dict get $found setup]] && ![llength [dict get $found hold]]} {
      set free {}
      foreach port $ports {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
        if {$direction eq "input" || ![llength $driver] || [sta::pin_sim_logic_value [lindex $driver 0]] ni {0 1}} {
          lappend free [get_full_name $port]
        }
      }
      if {[llength $free]} {
        error "no timed path at the $interface ${direction}s, among them [lrange $free 0 2]"
      }
      row port $interface $direction held - - - 0 "constant in this mode"
      puts $report [format "  %-14s %-4s %-6s %12s %9s %8s  %s" $interface [string range $direction 0 2] held - - - "constant in this mode"]
      continue
    }

    dict for {check result} $found {
      if {![llength $result]} {
        row port $interface $direction $check - - - 0 "no timed path"
        puts $report [format "  %-14s %-4s %-6s %12s %9s %8s  %s" $interface [string range $direction 0 2] $check - - - "no timed path"]
        continue
      }
      lassign $result path wns tns failing
      set port [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      set external [budget $path $check]
      row port $interface $direction $check $external [ps $wns] [ps $tns] $failing $port
      puts $report [format "  %-14s %-4s %-6s %12s %9s %8d  %s" $interface [string range $direction 0 2] $check $external [ps $wns] $failing $port]
      incr budgets
    }
  }
}
if {!$budgets} {
  error "no port budget measured"
}
puts $report ""

# clock figures
# The flat block takes the clock check's rows. A level alone gives its latency from the clock pin
# to its own registers, the top with each lane's internal tree added from the lane's view.
puts $report "Clock figures"
set figures 0
if {$level eq "flat"} {
  set in [open $::env(ROWS)]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "note"} {
      row clock-note [lindex $fields 1]
      puts $report "  [lindex $fields 1]"
      continue
    }
    lassign $fields - - measure value limit verdict
    if {$verdict eq ""} {
      error "unparsed clock check row: $line"
    }
    row clock $measure $value $limit $verdict
    puts $report [format "  %-32s %-18s %-10s %s" $measure $value $limit $verdict]
    incr figures
  }
  close $in
  if {!$figures && $mode ne "capture"} {
    error "no clock figure in $::env(ROWS)"
  }
} else {
  set internal [expr {$level eq "iris_vpu" ? "-include_internal_latency" : ""}]
  with_output_to_variable text { report_clock_latency {*}$internal -digits 1 }
  puts $report [plain $text]
  set clock ""
  set edges ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set edges ""
      continue
    }
    regexp {^(rise|fall) -> (rise|fall)} $line -> edges
    if {$edges ne "rise" || $clock eq ""} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
      row clock "$clock latency, early to late" "$early to $late" - info
      incr figures
    } elseif {[regexp {^\s*(-?[\d.]+)\s+skew$} $line -> skew]} {
      row clock "$clock skew" $skew - info
      set clock ""
    }
  }
  if {!$figures} {
    error "no clock latency in the report"
  }
  with_output_to_variable text { report_clock_skew {*}$internal -digits 1 }
  puts $report [plain $text]
  with_output_to_variable text { report_clock_skew -hold {*}$internal -digits 1 }
  puts $report [plain $text]
}
puts $report ""

# a few whole paths
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  puts $report "Worst $check paths of each path group"
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded -digits 1
  }
  puts $report [plain $text]
  set paths [regexp -all -line {^\s*-?[\d.]+\s+slack \((MET|VIOLATED)\)} $text]
  if {!$paths} {
    error "no whole $check path in the report"
  }
  row paths $check $paths
  puts $report "Worst $check endpoints"
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 5 -format end -digits 1
  }
  puts $report [plain $text]
}

close $report
close $table
file rename -force $stem.rpt.part $stem.rpt
file rename -force $stem.tsv.part $stem.tsv
