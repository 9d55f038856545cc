source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set start [clock seconds]

# The route runs as two steps, so global routing can be judged before detailed routing starts:
# global (4_cts to 5_1_global) and detailed (5_1_global to 5_2_route). Unset, it runs both.
set step all
if {[info exists ::env(P2L_ROUTE_STEP)]} {
  set step $::env(P2L_ROUTE_STEP)
}

# CORNERS
define_corners ss ff tt
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  read_lef $lef
}
foreach corner {ss ff tt} {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
}
if {$step eq "detailed"} {
  read_db $layout_dir/5_1_global.odb
} else {
  read_db $layout_dir/4_cts.odb
}

# CONSTRAINTS
# The SDC is read after a first estimate, so the port budgets count from the tree's real arrivals.
# Their reference register, the one nearest the mean arrival, is picked as the SDC is read, so
# the SDC is read again whenever the parasitics change. The register picked on placement
# estimates arrived 3 ps after the ff mean once the wires were extracted, and the routed report
# then read hold on the input ports 4.7 ps better than sign-off did.
source $rc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::env(P2L_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $dont_use_cells
pad_widened_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${signal_layer_max}
file mkdir $layout_dir/reports
set report $layout_dir/reports/5_route

set setup_margin 50                        ;# at ss
set hold_margin 10                         ;# at ff, as in the clock tree stage
set route_time_limit 2700                  ;# seconds of detailed routing
set route_options {}
set hook $root_dir/tools/hooks/route.tcl
if {[file exists $hook]} {
  source $hook
}

proc cell_counts {} {
  set counts {cells 0 slvt 0 buffers 0 fillers 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller]} {
      dict incr counts fillers
      continue
    }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
  }
  return $counts
}

proc report_stage {label} {
  set counts [cell_counts]
  puts [format "%s: setup WNS %.1f TNS %.1f (ss), hold WNS %.1f TNS %.1f (ff), hold WNS %.1f (ss), cells %d, buffers %d, SLVT %.1f%%" \
    $label [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
    [worst_slack -min -scene ff] [total_negative_slack -min -scene ff] [worst_slack -min -scene ss] \
    [dict get $counts cells] [dict get $counts buffers] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
}

if {$step ne "detailed"} {
  report_stage "Before global routing"

  # GLOBAL ROUTING
  # With the placement's adjustments, a dozen edges on M2, M4 and M6 overflowed by one track at
  # the run buffers' pin channel, while M4 to M7 stayed a quarter used or less. The upper
  # layers give back capacity, and M2 and M3 keep room for pin access.
  set route_adjustments {M2 0.45 M3 0.35 M4 0.15 M5 0.1 M6 0.1 M7 0.1}
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file ${report}_congestion.rpt -verbose
  puts "Global routing done after [expr {[clock seconds] - $start}] s"

  # REPAIR ON GLOBAL ROUTES
  estimate_parasitics -global_routing
  read_sdc $sdc_func
  report_stage "After global routing"
  set before [dict get [cell_counts] buffers]
  # Extracted wires at sign-off are slower than these estimates, so the repairs keep every
  # slew 40 ps under the library's 320 ps limit
  set_max_transition 280 [current_design]
  repair_design
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
  puts "Buffers added at global routing: [expr {[dict get [cell_counts] buffers] - $before}]"
  global_route -start_incremental
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file ${report}_congestion_repaired.rpt
  check_placement -verbose

  # ASAP7's technology LEF states no antenna rules, so this normally finds nothing
  set antenna_violations [check_antennas -report_file ${report}_antenna.rpt]
  if {$antenna_violations} {
    repair_antennas -jumper_only
    check_antennas -report_file ${report}_antenna_repaired.rpt
  }

  estimate_parasitics -global_routing
  read_sdc $sdc_func
  report_stage "Global routing stage"
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_global_setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_global_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_global_electrical.rpt
  write_db $layout_dir/5_1_global.odb
  puts "Global routing stage done after [expr {[clock seconds] - $start}] s"
  if {$step eq "global"} {
    exit
  }
}

# PIN ACCESS AT THE RUN BUFFERS
# An M5 track runs over the M4 pins of a macro placed R0 on the 0.432 um grid. Where the pins
# stand three tracks apart (the run buffers), the router then stacks vias on each pin and never
# clears the spacing between them. A thin M5 obstruction over such a pin column makes it leave
# the pins on M4. It is taken out again before the database is written.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set track_origin [lindex $m5_tracks 0]
set track_pitch [expr {[lindex $m5_tracks 1] - $track_origin}]
set pin_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box {}
  set pitch_found 0
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set track [expr {$track_origin + ceil(double([$pin xMin] - $track_origin) / $track_pitch) * $track_pitch}]
    if {$track > [$pin xMax]} continue
    lappend ys [$pin yMin]
    if {$box eq {}} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] \
        [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
    }
  }
  if {[llength $ys] < 2} continue
  set ys [lsort -integer $ys]
  set closest [expr {[lindex $ys 1] - [lindex $ys 0]}]
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set closest [expr {min($closest, $high - $low)}]
  }
  if {$closest > 4 * [[$tech findLayer M4] getPitch]} continue
  lappend pin_obstructions [odb::dbObstruction_create $block $m5 {*}$box]
  puts "M5 kept off the pins of [$inst getName], pins [expr {double($closest) / [$block getDbUnitsPerMicron]}] um apart"
}

# DETAILED ROUTING
# A route that has not converged by the end of its iterations, or by the time limit that the
# hook may set, ends with its violations left. It is then saved for inspection and the stage
# fails, rather than running on for hours.
detailed_route -output_drc ${report}_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
set route_violations [detailed_route_num_drvs]
puts "Detailed routing done after [expr {[clock seconds] - $start}] s, $route_violations violations"
if {$route_violations} {
  write_db $layout_dir/5_2_route_unfinished.odb
  error "detailed routing left $route_violations violations, see ${report}_drc.rpt"
}

foreach obstruction $pin_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires. Each
# flavour brings its own, since a gap takes the implant of its neighbours.
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# OUTPUTS
# The DEF is written before extraction, which drops the router's patches
write_db $layout_dir/5_2_route.odb
write_def $layout_dir/5_2_route.def
write_verilog -remove_cells $filler_cells $layout_dir/5_2_route.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/5_2_route.spef
foreach corner {ss ff tt} {
  read_spef -corner $corner $layout_dir/5_2_route.spef
}
read_sdc $sdc_func
report_stage "Routed"
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt
foreach corner {ss ff tt} {
  puts "Clock skew and latency at $corner"
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}

set worst_slew 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  with_output_to_variable text { report_slews -scenes tt -digits 1 $pin }
  foreach value [regexp -all -inline {\d+\.\d} $text] {
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin [get_full_name $pin]
    }
  }
}
puts "Worst clock-pin slew at tt: $worst_slew ps at $worst_pin"
puts "Slew, capacitance and fanout violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
puts "Router violations: $route_violations"
puts "Routing stage done after [expr {[clock seconds] - $start}] s"
