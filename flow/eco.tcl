source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set start [clock seconds]

# The stage runs as the ECO itself (eco), or as the report of one mode on the frozen or the
# ECO database (report, with P2L_ECO_STAGE before or after and P2L_ECO_MODE func or shift),
# since the two modes' constraints cannot be read into one session.
set step eco
if {[info exists ::env(P2L_ECO_STEP)]} {
  set step $::env(P2L_ECO_STEP)
}

# PATHS
set frozen_odb $layout_dir/final.odb
if {[info exists ::env(P2L_ECO_FROZEN)]} {
  set frozen_odb [file normalize $::env(P2L_ECO_FROZEN)]
}
set kit_dir $root_dir/build/kit
if {[info exists ::env(P2L_KIT_DIR)]} {
  set kit_dir [file normalize $::env(P2L_KIT_DIR)]
}
set eco_dir $root_dir/build/eco
if {[info exists ::env(P2L_ECO_DIR)]} {
  set eco_dir [file normalize $::env(P2L_ECO_DIR)]
}
set report_dir $eco_dir/reports
set work_dir $eco_dir/work
file mkdir $report_dir $work_dir

# UPDATED KIT
set kit_rc_file $kit_dir/setRC.tcl
set kit_rules $kit_dir/rcx_patterns.rules
set banned_file $kit_dir/banned_cells.txt
foreach file [list $kit_rc_file $kit_rules $banned_file] {
  if {![file exists $file]} {
    error "the updated kit has no $file"
  }
}
set banned_cells {}
set channel [open $banned_file]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match #* $name]} {
    lappend banned_cells $name
  }
}
close $channel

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
if {$step eq "report" && $::env(P2L_ECO_STAGE) eq "after"} {
  read_db $eco_dir/eco.odb
} else {
  read_db $frozen_odb
}
source $kit_rc_file
set block [ord::get_db_block]

# Each corner reads the SPEF on its own: read once for all, fast-corner hold came out wrong
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::kit_rules
  write_spef $spef
  foreach corner {ss ff tt} {
    read_spef -corner $corner $spef
  }
}

# REPORT OF ONE MODE
set ::clock_tree_built 1
if {$step eq "report"} {
  set stage $::env(P2L_ECO_STAGE)
  set mode $::env(P2L_ECO_MODE)
  extract_for_timing $work_dir/${stage}_${mode}.spef
  file delete $work_dir/${stage}_${mode}.spef
  if {$mode eq "func"} {
    unset -nocomplain ::env(P2L_SCAN_FREE)
    read_sdc $sdc_func
  } elseif {$mode eq "shift"} {
    read_sdc $sdc_shift
  } else {
    error "unknown mode $mode"
  }

  set prefix $report_dir/${stage}_${mode}
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

  set lines {}
  foreach corner {ss ff tt} {
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
      with_output_to_variable text { report_check_types -$check -violators -scenes $corner }
      lappend counts [regexp -all {\(VIOLATED\)} $text]
    }
    lappend lines [format "%-6s %-5s %s  setup WNS %6.1f TNS %7.1f  hold WNS %6.1f TNS %7.1f  slew %d capacitance %d fanout %d" \
      $stage $mode $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] {*}$counts]
  }
  set channel [open ${prefix}_summary.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit
}

# ECO
# Outputs of an earlier run go first, so that a failed run leaves none behind
foreach output {eco.odb eco.def eco.v eco.spef eco_unfinished.odb changed_instances.csv changed_summary.txt} {
  file delete $eco_dir/$output
}

# CONSTRAINTS
# Scan paths are left free, as in the layout flow, so that shift paths get hold repair too
extract_for_timing $work_dir/frozen.spef
file delete $work_dir/frozen.spef
set ::env(P2L_SCAN_FREE) 1
read_sdc $sdc_func
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${signal_layer_max}
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.15 M5 0.1 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The ECO repairs what fails on the updated kit, with small margins. The 50 ps setup margin
# of the frozen flow is what the cell swaps spend: repairing to it again resized cells that
# had no room to grow in their frozen places.
set setup_margin 10                        ;# at ss
set hold_margin 5                          ;# at ff
# On release 1.4's layout the swaps left the ECO's worst path at SS (a merge tree register into
# a run buffer's read address) +36.9 ps here and +53.5 ps at sign-off (R40), under the +60 ps
# that the release keeps on both levels; this stage reads about 16.5 ps under sign-off on the
# ECO's worst paths (R36: +54.9 against +71.4). A second setup repair, limited to its threshold
# swap moves, aims at setup_margin_vt; the cells it changes keep their places, as every frozen
# cell does.
set setup_margin_vt 45                     ;# at ss
set route_time_limit 900                   ;# seconds of detailed routing
set route_options {}
set hook $root_dir/tools/hooks/route.tcl
if {[file exists $hook]} {
  source $hook
}

proc report_stage {label} {
  puts [format "%s: setup WNS %.1f TNS %.1f (ss), hold WNS %.1f TNS %.1f (ff), hold WNS %.1f (ss), slew %d, capacitance %d, fanout %d" \
    $label [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
    [worst_slack -min -scene ff] [total_negative_slack -min -scene ff] [worst_slack -min -scene ss] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_stage "Frozen design on the updated kit"

# SNAPSHOTS
# Cells without fillers and taps, each as master, location and orientation
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Pins of each signal net, as instance and pin
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { list {} [$bterm getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Outline, pins and macros, which must stay as frozen
proc frozen_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set shapes [list [list outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list pin [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend shapes [list macro [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $shapes
}

# Length and extent of each net's wiring
proc net_wiring {} {
  set wiring {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set wiring [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wiring
}

set frozen_places [cell_places]
set frozen_pins [net_pins]
set frozen_shapes [frozen_geometry]
set frozen_wiring [net_wiring]

remove_fillers
global_route -start_incremental

# BANNED CELLS
# Each banned cell becomes the next drive of its own flavour, or else the same drive in
# another flavour, with the same function and pins
set dont_use_all [concat $dont_use_cells $banned_cells]
set cell_name_pattern {^(.+)x(\d*p?\d+)_ASAP7_75t_([A-Z]+)$}

proc is_dont_use {name} {
  foreach pattern $::dont_use_all {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Drives are named like 2, p5 (0.5) or 1p5 (1.5)
proc drive_strength {drive} {
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return [expr {double($value)}]
}

proc allowed_equivalent {name masters} {
  if {![regexp $::cell_name_pattern $name -> base drive flavour]} {
    error "cannot tell the family of the banned cell $name"
  }
  set cell [lindex [get_lib_cells */$name] 0]
  set strength [drive_strength $drive]
  set flavour_order [dict get {SL {SL L R} L {L R SL} R {R L SL}} $flavour]
  set ranked {}
  foreach candidate $masters {
    if {![regexp $::cell_name_pattern $candidate -> other_base other_drive other_flavour]} continue
    if {$other_base ne $base || $candidate eq $name} continue
    if {[is_dont_use $candidate]} continue
    set other_cell [lindex [get_lib_cells -quiet */$candidate] 0]
    if {$other_cell eq "" || ![sta::equiv_cells $cell $other_cell]} continue
    set other_strength [drive_strength $other_drive]
    set flavour_rank [lsearch $flavour_order $other_flavour]
    if {$flavour_rank < 0} continue
    if {$flavour_rank == 0 && $other_strength > $strength} {
      lappend ranked [list 0 $other_strength $candidate]
    } elseif {$flavour_rank > 0 && $other_strength == $strength} {
      lappend ranked [list $flavour_rank 0 $candidate]
    } elseif {$other_strength >= $strength} {
      lappend ranked [list [expr {10 + $flavour_rank}] $other_strength $candidate]
    }
  }
  if {![llength $ranked]} {
    error "no allowed cell replaces the banned $name"
  }
  return [lindex [lsort -index 0 -integer [lsort -index 1 -real $ranked]] 0 2]
}

set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend masters [$master getName]
  }
}
set replaced {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $banned_cells} {
    dict lappend replaced $name [$inst getName]
  }
}
set banned_count 0
dict for {name instances} $replaced {
  set equivalent [allowed_equivalent $name $masters]
  puts "Replacing [llength $instances] $name by $equivalent"
  # Clock gates instantiated in the RTL are dont_touch, and keep the mark after the swap
  foreach instance $instances {
    set inst [$block findInst $instance]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $instance $equivalent
    $inst setDoNotTouch $kept
  }
  incr banned_count [llength $instances]
}
puts "Banned cells replaced: $banned_count"

# REPAIR
# Sizing and buffering only: no pin swaps, rebuilt logic, copies or removed buffers. The hook
# adds the router's own options that keep logic and places and pad only missed hold ends.
set_dont_use $dont_use_all
pad_widened_cells
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set hold_options {}
set wiring_check {}
set hook $root_dir/tools/hooks/eco.tcl
if {[file exists $hook]} {
  source $hook
}

# HOLD OF THE INPUT PORTS AT SS
# An input path starts at the port budget's reference register, at its early clock arrival,
# and ends at a register's late arrival, so the 5% derates act on the whole tree latency,
# which at SS is about twice that at FF, and no reconvergence credit takes them back. The FF
# margin of the frozen flow then leaves the least hold at SS on inputs into late registers:
# in release 1.4's first record (R35) three mc_ack_data inputs into u_hazard read +10.5 to
# +14.9 ps at SS in this stage and the worst +8.2 ps at sign-off, under release 1.3's +10.6 ps,
# while every other input had over 20 ps. Their minimum input delay lowered for the repair
# (a trial, R38), the repair sized the shared input buffers down to delay cells and took 12
# ps of setup from the ports' other paths. Instead, each input with less than port_hold_ss
# of hold at SS gets a buffer before the register input at the end of its worst path, one at
# a time, up to port_hold_buffers, while that register input keeps port_hold_setup of setup
# slack at SS. Other paths keep the SDC's budgets.
set port_hold_ss 15                        ;# ps, at ss
set port_hold_setup 100                    ;# ps, at ss
set port_hold_buffers 3                    ;# at most, for each input
set port_hold_cell BUFx2_ASAP7_75t_R
proc worst_path {from delay} {
  lindex [find_timing_paths -from $from -path_delay $delay -scenes ss] 0
}
set port_buffers 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![regexp {^(fb|mc|rl|apb_p)} $name]} continue
  for {set added 0} {$added <= $port_hold_buffers} {incr added} {
    set path [worst_path $port min]
    if {$path eq ""} break
    set slack [get_property $path slack]
    if {$slack >= $port_hold_ss} break
    set endpoint [get_property $path endpoint]
    set setup_path [lindex [find_timing_paths -to $endpoint -path_delay max -scenes ss] 0]
    set setup [get_property $setup_path slack]
    if {$added == $port_hold_buffers || $setup < $port_hold_setup} {
      puts [format "Input %s: hold %.1f ps at ss into %s, setup %.1f ps, left so" $name $slack \
        [get_full_name $endpoint] $setup]
      break
    }
    set box [[[sta::sta_to_db_pin $endpoint] getInst] getBBox]
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
    insert_buffer -buffer_cell $port_hold_cell -load_pins [list $endpoint] -location $location \
      -buffer_name hold_port -net_name hold_port_net
    incr port_buffers
    puts [format "Input %s: hold %.1f ps at ss into %s, setup %.1f ps, buffer added" $name $slack \
      [get_full_name $endpoint] $setup]
  }
}
puts "Buffers added for input hold at ss: $port_buffers"

repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -setup -setup_margin $setup_margin_vt -sequence vt_swap {*}$repair_options
report_stage "Threshold swaps"
repair_timing -hold -hold_margin $hold_margin {*}$hold_options {*}$repair_options
global_connect
report_stage "Repaired"

# PLACEMENT OF NEW AND RESIZED CELLS
# Hold repair shifts neighbours to make room for its buffers, even with cell moves skipped.
# Every cell of the frozen design goes back to its frozen place and is locked, resized ones
# too: a swapped flop has its old footprint, and a widened XOR or XNOR grows to the right
# into the room that the frozen placement kept free. Legalization then places only new cells.
set dbu [$block getDbUnitsPerMicron]
set row_cells {}
dict for {name place} $frozen_places {
  lassign $place master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  dict lappend row_cells $y [list $x [expr {$x + $width}] $name]
}
set no_room {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_places $name]} continue
  lassign [dict get $frozen_places $name] master x y orient
  set width [[$inst getMaster] getWidth]
  if {$width <= [[[ord::get_db] findMaster $master] getWidth]} continue
  foreach other [dict get $row_cells $y] {
    lassign $other x1 x2 other_name
    if {$other_name ne $name && $x1 < $x + $width && $x2 > $x} {
      lappend no_room "$name ([[$inst getMaster] getName]) meets $other_name"
      break
    }
  }
}
puts "Widened cells without room in their frozen place: [llength $no_room]"
foreach line [lrange $no_room 0 9] {
  puts "  $line"
}
set held {}
set put_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $frozen_places $name]} continue
  lassign [dict get $frozen_places $name] master x y orient
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr put_back
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "Cells put back in their frozen places: $put_back"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Placement done after [expr {[clock seconds] - $start}] s"

# NETS TO ROUTE AGAIN
# A net whose pins changed or moved loses its wires, so that the router lays it anew
set eco_places [cell_places]
set changed_cells {}
dict for {name place} $eco_places {
  if {![dict exists $frozen_places $name] || [dict get $frozen_places $name] ne $place} {
    dict set changed_cells $name 1
  }
}
# A net that the wiring check faults, such as one with a loop that the router left and does not
# count as a violation (2 on B0's first route, R55), is routed again as well
set fault_nets {}
if {$wiring_check ne ""} {
  set fault_nets [wiring_fault_nets]
}
puts "Nets with wiring faults before the route: [llength $fault_nets]"
set rerouted {}
dict for {name pins} [net_pins] {
  set touched [expr {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne $pins ||
    $name in $fault_nets}]
  foreach pin $pins {
    if {$touched} break
    set touched [dict exists $changed_cells [lindex $pin 0]]
  }
  if {!$touched} continue
  lappend rerouted $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [llength $rerouted]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# PIN ACCESS AT THE RUN BUFFERS
# The same thin M5 obstructions as in the route stage keep the router on M4 over the run
# buffers' close pin columns, where stacked vias never clear their spacing. They are taken
# out again before the database is written.
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set track_origin [lindex $m5_tracks 0]
set track_pitch [expr {[lindex $m5_tracks 1] - $track_origin}]
set pin_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box {}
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
}

# DETAILED ROUTING
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
set route_violations [detailed_route_num_drvs]
puts "Detailed routing done after [expr {[clock seconds] - $start}] s, $route_violations violations"
foreach obstruction $pin_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# FILL
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
# The router counts only where it worked, so the whole layout is checked again with its
# fillers. A failed ECO is saved for inspection, and the stage fails.
drt::check_drc -output_file $report_dir/eco_check_drc.rpt
set channel [open $report_dir/eco_check_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set wiring_faults 0
if {$wiring_check eq ""} {
  puts "Wiring check: not run, the router has none"
} else {
  set wiring_faults [{*}$wiring_check]
}
set moved {}
foreach frozen $frozen_shapes now [frozen_geometry] {
  if {$frozen ne $now} {
    lappend moved "$frozen became $now"
  }
}
puts "Checks: $route_violations router violations, $drc_violations DRC violations, $wiring_faults wiring faults, [llength $moved] changes of outline, pins or macros"
if {[llength $moved] || $route_violations || $drc_violations || $wiring_faults} {
  write_db $eco_dir/eco_unfinished.odb
  foreach line [lrange $moved 0 9] {
    puts "Changed: $line"
  }
  error "the ECO failed its checks, see the log, $report_dir/eco_drc.rpt and $report_dir/eco_check_drc.rpt"
}

# OUTPUTS
# The DEF is written before extraction, which drops the router's patches
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells $filler_cells $eco_dir/eco.v
set eco_wiring [net_wiring]

# CHANGED CELLS
proc csv_field {text} {
  if {[regexp {[,"]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

proc microns {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set counts {added 0 removed 0 resized 0 moved 0 banned 0}
set rows {}
foreach name [lsort -unique [concat [dict keys $frozen_places] [dict keys $eco_places]]] {
  set old {{} {} {} {}}
  set new {{} {} {} {}}
  if {[dict exists $frozen_places $name]} {
    set old [dict get $frozen_places $name]
  }
  if {[dict exists $eco_places $name]} {
    set new [dict get $eco_places $name]
  }
  lassign $old old_master old_x old_y old_orient
  lassign $new new_master new_x new_y new_orient
  set change {}
  if {$old_master eq ""} {
    lappend change added
  } elseif {$new_master eq ""} {
    lappend change removed
  } else {
    if {$old_master ne $new_master} {
      lappend change resized
      if {$old_master in $banned_cells} {
        lappend change banned
      }
    }
    if {[list $old_x $old_y $old_orient] ne [list $new_x $new_y $new_orient]} {
      lappend change moved
    }
  }
  if {![llength $change]} continue
  foreach kind $change {
    dict incr counts $kind
  }
  lappend rows [join [list [csv_field $name] [join $change +] $old_master $new_master \
    [microns $old_x] [microns $old_y] [microns $new_x] [microns $new_y] $old_orient $new_orient] ,]
}
set by_kind {}
foreach row $rows {
  set fields [split $row ,]
  if {[lindex $fields 2] ne "" && [lindex $fields 3] ne "" && [lindex $fields 2] ne [lindex $fields 3]} {
    dict incr by_kind "[lindex $fields 2] -> [lindex $fields 3]"
  } elseif {[lindex $fields 2] eq ""} {
    dict incr by_kind "added [lindex $fields 3]"
  }
}
set channel [open $eco_dir/changed_instances.csv w]
puts $channel "instance,change,old_master,new_master,old_x,old_y,new_x,new_y,old_orient,new_orient"
if {[llength $rows]} {
  puts $channel [join $rows \n]
}
close $channel

# Wiring also changes where the router pushed aside nets that were not routed again
set wiring_changed 0
dict for {name wiring} $eco_wiring {
  if {![dict exists $frozen_wiring $name] || [dict get $frozen_wiring $name] ne $wiring} {
    incr wiring_changed
  }
}
set channel [open $eco_dir/changed_summary.txt w]
foreach {label value} [list \
  "cells added" [dict get $counts added] \
  "cells removed" [dict get $counts removed] \
  "cells resized" [dict get $counts resized] \
  "cells moved" [dict get $counts moved] \
  "banned cells replaced" [dict get $counts banned] \
  "nets routed again" [llength $rerouted] \
  "nets whose wiring changed" $wiring_changed \
  "router violations" $route_violations \
  "DRC violations" $drc_violations] {
  puts $channel [format "%-26s %d" $label $value]
}
puts $channel "\nchanged instances by kind"
foreach kind [lsort [dict keys $by_kind]] {
  puts $channel [format "  %-52s %d" $kind [dict get $by_kind $kind]]
}
close $channel
puts "Changes: $counts, [llength $rerouted] nets routed again, $wiring_changed with other wiring"
if {[dict get $counts moved] || [dict get $counts removed] || [llength $no_room]} {
  error "the ECO moved or removed cells of the frozen design, or widened one without room, see $eco_dir/changed_instances.csv"
}

# EXTRACTED TIMING
extract_for_timing $eco_dir/eco.spef
report_stage "After the ECO"
puts "ECO stage done after [expr {[clock seconds] - $start}] s"
