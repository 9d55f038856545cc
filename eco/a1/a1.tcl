source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set start [clock seconds]

# The stage runs as the metal revision itself (a1), or as the report of one mode on its
# database (report, with P2L_A1_MODE func or shift), since the two modes' constraints
# cannot be read into one session
set step a1
if {[info exists ::env(P2L_A1_STEP)]} {
  set step $::env(P2L_A1_STEP)
}

# PATHS
set start_odb $root_dir/build/eco/eco.odb
if {[info exists ::env(P2L_A1_START)]} {
  set start_odb [file normalize $::env(P2L_A1_START)]
}
set kit_dir $root_dir/build/kit
if {[info exists ::env(P2L_KIT_DIR)]} {
  set kit_dir [file normalize $::env(P2L_KIT_DIR)]
}
set a1_dir $root_dir/build/a1
if {[info exists ::env(P2L_A1_DIR)]} {
  set a1_dir [file normalize $::env(P2L_A1_DIR)]
}
set patch_file $root_dir/eco/a1_patch.v
set report_dir $a1_dir/reports
set work_dir $a1_dir/work
file mkdir $report_dir $work_dir

# CORNERS AND UPDATED KIT
set kit_rc_file $kit_dir/setRC.tcl
set kit_rules $kit_dir/rcx_patterns.rules
foreach file [list $kit_rc_file $kit_rules $start_odb $patch_file] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
define_corners ss ff tt
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  read_lef $lef
}
foreach corner {ss ff tt} {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
}
if {$step eq "report"} {
  read_db $a1_dir/a1.odb
} else {
  read_db $start_odb
}
source $kit_rc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each corner reads the SPEF on its own, as in the ECO stage
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::kit_rules
  write_spef $spef
  foreach corner {ss ff tt} {
    read_spef -corner $corner $spef
  }
}

# REPORT OF ONE MODE
# The error response has the APB budgets alone: 2 ns of input and 2 ns of output delay
# leave 1 ns of the 5 ns period between the ports
set ::clock_tree_built 1
if {$step eq "report"} {
  set mode $::env(P2L_A1_MODE)
  extract_for_timing $work_dir/a1_${mode}.spef
  file delete $work_dir/a1_${mode}.spef
  if {$mode eq "func"} {
    unset -nocomplain ::env(P2L_SCAN_FREE)
    read_sdc $sdc_func
  } elseif {$mode eq "shift"} {
    read_sdc $sdc_shift
  } else {
    error "unknown mode $mode"
  }

  set prefix $report_dir/a1_${mode}
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt
  report_checks -path_delay min -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_hold_ss.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

  set lines {}
  foreach corner {ss ff tt} {
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
      with_output_to_variable text { report_check_types -$check -violators -scenes $corner }
      lappend counts [regexp -all {\(VIOLATED\)} $text]
    }
    lappend lines [format "a1     %-5s %s  setup WNS %6.1f TNS %7.1f  hold WNS %6.1f TNS %7.1f  slew %d capacitance %d fanout %d" \
      $mode $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] {*}$counts]
  }

  # Error response, from every input to apb_pslverr
  if {$mode eq "func"} {
    foreach corner {ss ff} {
      report_checks -from [all_inputs] -to [get_ports apb_pslverr] -path_delay max -scenes $corner \
        -group_path_count 12 -endpoint_path_count 12 -unique_paths_to_endpoint -fields {input_pin slew cap} \
        -digits 1 > $report_dir/a1_pslverr_$corner.rpt
      set paths [find_timing_paths -from [all_inputs] -to [get_ports apb_pslverr] -path_delay max -scenes $corner \
        -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      if {![llength $paths]} {
        error "no timed path from the inputs to apb_pslverr at $corner"
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      lappend lines [format "a1     %-5s %s  apb_pslverr from %d inputs, worst slack %6.1f from %s" $mode $corner \
        [llength [lsort -unique [lmap path $paths { get_full_name [get_property $path startpoint] }]]] \
        [get_property $worst slack] [get_full_name [get_property $worst startpoint]]]
    }
  }
  set channel [open ${prefix}_summary.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit
}

# METAL REVISION
# Outputs of an earlier run go first, so that a failed run leaves none behind
foreach output {a1.odb a1.def a1.v a1.spef a1_unfinished.odb spares_used.csv cut_gates.txt rerouted_nets.txt a1_summary.txt} {
  file delete $a1_dir/$output
}

# SNAPSHOTS
# Cells with fillers and taps, each as master, location and orientation
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# Length and extent of each net's wiring; the DEF comparison after the stage looks at every segment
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

# Outline, pins, macros and the supply grid, which must stay as they are
proc frozen_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set shapes [list [list outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list pin [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set count 0
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
    lappend shapes [list special [$net getName] $count]
  }
  return $shapes
}

set start_places [cell_places]
set start_pins [net_pins]
set start_shapes [frozen_geometry]
set start_wiring [net_wiring]

# PATCH NETLIST
# Gates of eco/a1_patch.v as name, master and pin connections, in the file's order
set channel [open $patch_file]
set patch_text [read $channel]
close $channel
set gates {}
foreach {all master name body} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_R)\s+(\w+)\s*\((.*)\);\s*$} $patch_text] {
  set pins {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  dict set gates $name [list $master $pins]
}
if {![dict size $gates]} {
  error "no gates in $patch_file"
}

# PATCH PORTS ON A0's NETS
# The pready flop has only QN, so pready is taken where it enters the apb_pready output buffer
proc port_net {port} {
  [[ord::get_db_block] findBTerm $port] getNet
}
proc pin_net {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  [$inst findITerm $pin] getNet
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}
set prdata0_flop {u_apb.u_registers.prdata[0]$_DFFE_PP_}
set prdata1_flop {u_apb.u_registers.prdata[1]$_DFFE_PP_}
# Hold repair at SS: the input delays count from the registers' mean clock arrival, which the
# patch's wires moved 1.8 ps earlier at sign-off, leaving this input path 1.8 ps short of A0's
set hold_flop {u_hazard.ack_lba[27]$_DFF_P_}
set pready_buffer [[driver_of [port_net apb_pready]] getInst]
set inputs [dict create \
  psel [port_net apb_psel] \
  penable [port_net apb_penable] \
  pwrite [port_net apb_pwrite] \
  pready [[$pready_buffer findITerm A] getNet] \
  prdata0_next_a0 [pin_net $prdata0_flop D] \
  prdata1_next_a0 [pin_net $prdata1_flop D] \
  ack_lba27_a0 [pin_net $hold_flop D]]
for {set bit 2} {$bit <= 11} {incr bit} {
  dict set inputs "paddr\[$bit\]" [port_net "apb_paddr\[$bit\]"]
}
set outputs [dict create \
  pslverr [list port apb_pslverr] \
  prdata0_next [list pin $prdata0_flop D] \
  prdata1_next [list pin $prdata1_flop D] \
  ack_lba27 [list pin $hold_flop D]]

# Points of the existing terminals that a patch net reaches, for the choice of spares
proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_point [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}
set fixed_points {}
dict for {name net} $inputs {
  dict set fixed_points $name [net_points $net]
}
dict for {name target} $outputs {
  lassign $target kind where pin
  if {$kind eq "port"} {
    set box [[lindex [[$block findBTerm $where] getBPins] 0] getBBox]
    dict set fixed_points $name [list [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  } else {
    dict set fixed_points $name [list [inst_point [$block findInst $where]]]
  }
}

# FREE SPARES
# Gates of the groups spare_COLUMN_ROW_KIND whose inputs are all on the group's tie net
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> column row kind]} continue
  set master [[$inst getMaster] getName]
  if {$kind eq "tie" || [string match SDFH* $master]} continue
  set tie_net [[[$block findInst spare_${column}_${row}_tie] findITerm L] getNet]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $master [list [$inst getName] {*}[inst_point $inst]]
  }
}

# CHOICE OF SPARES
# Each gate takes the free spare of its master nearest to the centroid of what it connects:
# A0's terminals of its inputs and outputs, and the spares already chosen for the patch
# gates that drive it. The gates that drive A0's pins (the prdata D inputs and the port) go
# first, by those pins alone, because the old D drivers are small cells that cannot drive a
# long wire. The rest follow in topological order.
set drivers {}
dict for {name gate} $gates {
  lassign $gate master pins
  dict set drivers [dict get $pins Y] $name
}
set order {}
set placed {}
proc place_gate {name} {
  global gates fixed_points drivers placed free order
  lassign [dict get $gates $name] master pins
  set points {}
  dict for {pin net} $pins {
    if {[dict exists $fixed_points $net]} {
      lappend points {*}[dict get $fixed_points $net]
    } elseif {$pin ne "Y" && [dict exists $drivers $net] && [dict exists $placed [dict get $drivers $net]]} {
      lappend points [lrange [dict get $placed [dict get $drivers $net]] 1 2]
    }
  }
  set cx 0.0
  set cy 0.0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 0] / [llength $points]}]
    set cy [expr {$cy + [lindex $point 1] / [llength $points]}]
  }
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "no free spare $master left for $name"
  }
  set ranked [lsort -real -index 0 [lmap spare [lsort -index 0 [dict get $free $master]] {
    lassign $spare spare_name x y
    list [expr {hypot($x - $cx, $y - $cy)}] $spare_name $x $y
  }]]
  lassign [lindex $ranked 0] distance spare_name x y
  dict set free $master [lsearch -all -inline -not -index 0 [dict get $free $master] $spare_name]
  dict set placed $name [list $spare_name $x $y]
  lappend order $name
}
dict for {name gate} $gates {
  if {[dict exists $outputs [dict get [lindex $gate 1] Y]]} {
    place_gate $name
  }
}
while {[llength $order] < [dict size $gates]} {
  set progress 0
  dict for {name gate} $gates {
    if {[dict exists $placed $name]} continue
    set ready 1
    dict for {pin net} [lindex $gate 1] {
      if {$pin ne "Y" && [dict exists $drivers $net] && ![dict exists $placed [dict get $drivers $net]]} {
        set ready 0
      }
    }
    if {!$ready} continue
    place_gate $name
    set progress 1
  }
  if {!$progress} {
    error "the patch netlist has a loop"
  }
}

# EDIT
# The ECO stage's routing layers and adjustments
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${signal_layer_max}
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.15 M5 0.1 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Replaced driver of apb_pslverr: left in place with its output open
set pslverr_net [port_net apb_pslverr]
set cut {}
set old_driver [driver_of $pslverr_net]
lappend cut [list [[$old_driver getInst] getName] [[[$old_driver getInst] getMaster] getName] \
  [[$old_driver getMTerm] getName] [$pslverr_net getName]]
$old_driver disconnect

# New nets, and the flops' D inputs moved onto the patch outputs
set patch_nets $outputs
dict set patch_nets pslverr $pslverr_net
foreach {name flop} [list prdata0_next $prdata0_flop prdata1_next $prdata1_flop ack_lba27 $hold_flop] {
  set net [odb::dbNet_create $block a1_$name]
  set iterm [[$block findInst $flop] findITerm D]
  $iterm disconnect
  $iterm connect $net
  dict set patch_nets $name $net
}
dict for {name gate} $gates {
  set net_name [dict get [lindex $gate 1] Y]
  if {![dict exists $patch_nets $net_name]} {
    dict set patch_nets $net_name [odb::dbNet_create $block a1_$net_name]
  }
}

# Spares and their tie nets lose dont_touch for the edit and get it back after it
set touched_ties {}
foreach name $order {
  lassign [dict get $gates $name] master pins
  set inst [$block findInst [lindex [dict get $placed $name] 0]]
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> group
  set tie_net [[[$block findInst ${group}_tie] findITerm L] getNet]
  dict set touched_ties [$tie_net getName] $tie_net
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $inputs $net_name]} {
      set net [dict get $inputs $net_name]
    } else {
      set net [dict get $patch_nets $net_name]
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
}
dict for {name net} $touched_ties {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL" && [regexp {^spare_} [$inst getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] was left open"
    }
  }
}

# NETS TO ROUTE AGAIN
# Every net whose pins changed loses its wires; every other net keeps them
set rerouted {}
dict for {name pins} [net_pins] {
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} continue
  lappend rerouted $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [llength $rerouted]"
global_route -end_incremental -congestion_report_file $report_dir/a1_congestion.rpt

# DETAILED ROUTING
set route_time_limit 900                   ;# seconds of detailed routing
set route_options {}
set repair_options {}
set hold_options {}
set wiring_check {}
foreach hook {route.tcl eco.tcl} {
  if {[file exists $root_dir/tools/hooks/$hook]} {
    source $root_dir/tools/hooks/$hook
  }
}
set route_iterations 64
if {[info exists ::env(P2L_A1_ROUTE_ITERATIONS)]} {
  set route_iterations $::env(P2L_A1_ROUTE_ITERATIONS)
}
# The router may move a neighbour's wire to clear a short with a new one (dont_touch does
# not stop it). Such a route is taken back and tried again with the router's next seed,
# since every other net must keep its wiring; the last try stands and the checks judge it.
set rerouted_set {}
foreach name $rerouted {
  dict set rerouted_set $name 1
}
proc disturbed_nets {} {
  global start_wiring rerouted_set
  set now_wiring [net_wiring]
  set disturbed {}
  dict for {name wiring} $start_wiring {
    if {[dict exists $rerouted_set $name]} continue
    if {![dict exists $now_wiring $name] || [dict get $now_wiring $name] ne $wiring} {
      lappend disturbed $name
    }
  }
  return $disturbed
}
set route_seeds {0 1 2 3}
foreach route_seed $route_seeds {
  begin_trial
  detailed_route -or_seed $route_seed -output_drc $report_dir/a1_drc.rpt -droute_end_iter $route_iterations \
    -verbose 1 {*}$route_options
  set disturbed [disturbed_nets]
  puts "Route with seed $route_seed: [detailed_route_num_drvs] violations, [llength $disturbed] other nets moved"
  if {![llength $disturbed] || $route_seed == [lindex $route_seeds end]} {
    end_trial -keep
    break
  }
  end_trial -undo
}
set route_violations [detailed_route_num_drvs]
puts "Detailed routing done after [expr {[clock seconds] - $start}] s, $route_violations violations"

# CHECKS
# The whole layout is checked again, and every net outside the reroute list must keep its wiring
drt::check_drc -output_file $report_dir/a1_check_drc.rpt
set channel [open $report_dir/a1_check_drc.rpt]
set drc_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set wiring_faults 0
if {$wiring_check ne ""} {
  set wiring_faults [{*}$wiring_check]
} else {
  puts "Wiring check: not run, the router has none"
}
set moved {}
foreach before $start_shapes now [frozen_geometry] {
  if {$before ne $now} {
    lappend moved "$before became $now"
  }
}
set changed_cells {}
set now_places [cell_places]
dict for {name place} $start_places {
  if {![dict exists $now_places $name] || [dict get $now_places $name] ne $place} {
    lappend changed_cells $name
  }
}
if {[dict size $now_places] != [dict size $start_places]} {
  lappend changed_cells "cell count [dict size $start_places] became [dict size $now_places]"
}
set now_wiring [net_wiring]
set disturbed [disturbed_nets]
set unrouted {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "Checks: $route_violations router violations, $drc_violations DRC violations, $wiring_faults wiring faults,\
  [llength $moved] changes of outline, pins, macros or supply, [llength $changed_cells] changed cells,\
  [llength $disturbed] other nets with changed wiring, [llength $unrouted] nets left unrouted"
foreach name [lrange $disturbed 0 19] {
  puts "Wiring changed without a pin change: $name [dict get $start_wiring $name] -> [expr {[dict exists $now_wiring $name] ? [dict get $now_wiring $name] : {none}}]"
}
if {[llength $moved] || [llength $changed_cells] || [llength $disturbed] || [llength $unrouted] ||
    $route_violations || $drc_violations || $wiring_faults} {
  write_db $a1_dir/a1_unfinished.odb
  foreach line [concat [lrange $moved 0 9] [lrange $changed_cells 0 9] [lrange $unrouted 0 9]] {
    puts "Changed: $line"
  }
  error "A1 failed its checks, see the log, $report_dir/a1_drc.rpt and $report_dir/a1_check_drc.rpt"
}

# OUTPUTS
# The DEF is written before extraction, which drops the router's patches
write_db $a1_dir/a1.odb
write_def $a1_dir/a1.def
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells $filler_cells $a1_dir/a1.v

# Spares used, with the distance from the nearest APB pin
set apb_pins {}
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend apb_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set channel [open $a1_dir/spares_used.csv w]
puts $channel "patch_gate,spare,master,group,x,y,apb_pin_distance"
foreach name $order {
  lassign [dict get $placed $name] spare x y
  regexp {^spare_(\d+_\d+)_} $spare -> group
  set nearest 1e12
  foreach point $apb_pins {
    set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%.1f" $name $spare [lindex [dict get $gates $name] 0] $group \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$nearest / $dbu}]]
}
close $channel
set channel [open $a1_dir/cut_gates.txt w]
foreach line $cut {
  puts $channel [join $line " "]
}
close $channel
set channel [open $a1_dir/rerouted_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
set channel [open $a1_dir/a1_summary.txt w]
foreach {label value} [list \
  "patch gates on spares" [llength $order] \
  "gates cut off" [llength $cut] \
  "nets routed again" [llength $rerouted] \
  "other nets with changed wiring" [llength $disturbed] \
  "router seed of the route kept" $route_seed \
  "cells changed" [llength $changed_cells] \
  "router violations" $route_violations \
  "DRC violations" $drc_violations] {
  puts $channel [format "%-32s %d" $label $value]
}
close $channel

# EXTRACTED PARASITICS
extract_parasitics -ext_model_file $kit_rules
write_spef $a1_dir/a1.spef
puts "A1 stage done after [expr {[clock seconds] - $start}] s"
