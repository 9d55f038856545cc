source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set start [clock seconds]

# CORNERS
# Setup is repaired at SS and hold at FF. TT is loaded for the clock-pin slew limit only.
# The macros have one typical view, which serves every corner.
define_corners ss ff tt
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  read_lef $lef
}
foreach corner {ss ff tt} {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
}
read_db $layout_dir/3_place.odb

set ::env(P2L_SCAN_FREE) 1
read_sdc $sdc_func
source $rc_file
# The kit's clock wire estimate is 51 ohm/um, against 19 on M5 where the tree is routed
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
pad_widened_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${signal_layer_max}
file mkdir $layout_dir/reports
set report $layout_dir/reports/4_cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_counts {} {
  set counts {cells 0 slvt 0 buffers 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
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
  puts [format "%s: setup WNS %.1f TNS %.1f (ss), hold WNS %.1f TNS %.1f (ff), cells %d, buffers %d, SLVT %.1f%%" \
    $label [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
    [worst_slack -min -scene ff] [total_negative_slack -min -scene ff] \
    [dict get $counts cells] [dict get $counts buffers] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
}

estimate_parasitics -placement
report_stage "Before the tree"

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a tree of their own, which clocked them far ahead of the
# registers and cost hold buffers at every SRAM input. Each macro clock pin is driven by its
# own clock gate (p2l_macro_clock_gate), which the builder does not balance against the
# registers, so the gates' clock pins are taken off the clock nets here and each gate is joined
# to the nearest leaf of the register tree once it stands, in LVT. A pin still on a clock net itself is
# taken off too, and gets a buffer of its own on the nearest leaf.
set clock_ports {core_clk apb_clk}
set clock_nets {}
foreach port $clock_ports {
  dict set clock_nets [[$block findBTerm $port] getNet] $port
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[dict exists $clock_nets $net]} {
      lappend macro_clock_pins [list $iterm [dict get $clock_nets $net]]
      $iterm disconnect
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gate_clock [[$gate findITerm CLK] getNet]
    if {$gate_clock eq "NULL" || ![dict exists $clock_nets $gate_clock]} {
      error "macro pin [$inst getName]/[[$iterm getMTerm] getName] is gated by [$gate getName], which is not on a clock port's net"
    }
    lappend macro_gates [list $gate $iterm [dict get $clock_nets $gate_clock]]
    [$gate findITerm CLK] disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins], macro clock gates: [llength $macro_gates]"

# CLOCK TREES
# Without a skew bound the builder spends skew on timing, which the port budgets do not allow.
# The router's own options for the bounds come from its hook.
set clock_max_skew 30
set clock_max_slew 60
set clock_pin_slew_limit 60                ;# at tt
set tree_options {}
set hook $root_dir/tools/hooks/cts.tcl
if {[file exists $hook]} {
  source $hook
}
# Leaf drivers. A free-running leaf switches every cycle, a gated one only when its gate is
# enabled. On release 1.4's first layout (R35) the builder drove the free-running registers
# with 250 BUFx6f leaves of 15.6 registers each, where release 1.3 (R29) had mostly BUFx3 of
# 12.4, and the clock network took 7.54 mW on the workload against 7.32. Built from BUFx3 and
# BUFx4f alone, the leaves stay smaller, and on the same placement the clock network took
# 6.57 mW (R38). With BUFx2 allowed as well, a lockup latch on a BUFx2 leaf broke the 60 ps
# clock-pin slew limit at TT.
lappend tree_options -sink_clustering_buffer [lmap size {3 4f} { string cat BUFx${size}_ASAP7_75t_R }]
clock_tree_synthesis {*}$tree_options
puts "Tree built after [expr {[clock seconds] - $start}] s"

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# Leaves of the register tree: buffers that drive register clock pins and sit behind no
# clock gate, by clock
proc tree_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} continue
    set upstream $net
    set port ""
    for {set depth 0} {$depth < 40} {incr depth} {
      set bterms [$upstream getBTerms]
      if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
        break
      }
      set source [driver_of $upstream]
      if {$source eq ""} break
      set master [[[$source getInst] getMaster] getName]
      if {![regexp {^(BUF|HB)} $master]} break
      set upstream [[[$source getInst] findITerm A] getNet]
      if {$upstream eq "NULL"} break
    }
    if {$port eq ""} continue
    dict lappend leaves $port [list $inst {*}[iterm_location $driver]]
  }
  return $leaves
}

# A macro clock pin loads as much as 50 register clock pins, so it gets a driver of its own on
# the nearest leaf net: its clock gate, moved beside the pin, or else a buffer. Driven from the
# leaf's parent instead, a macro pin slowed a weak delay cell of the trunk by 130 ps, and every
# register under it.
set macro_clock_buffer BUFx6f_ASAP7_75t
set leaves [tree_leaves]
proc nearest_leaf {port x y} {
  set best ""
  set best_distance 0
  foreach leaf [dict get $::leaves $port] {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  list $best $best_distance
}
set macro_buffers 0
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  lassign [iterm_location $iterm] x y
  lassign [nearest_leaf $port $x $y] best best_distance
  set leaf_net [[$best findITerm Y] getNet]
  $iterm connect $leaf_net
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set flavour [lindex [split [[$best getMaster] getName] _] end]
  insert_buffer -buffer_cell ${macro_clock_buffer}_$flavour -load_pins [get_pins $pin] -location $location \
    -buffer_name macro_clkbuf -net_name macro_clknet
  incr macro_buffers
  puts [format "Macro pin %s on %s, %.1f um from its leaf buffer" $pin [$leaf_net getName] \
    [expr {double($best_distance) / $dbu}]]
}
foreach entry $macro_gates {
  lassign $entry gate iterm port
  lassign [iterm_location $iterm] x y
  lassign [nearest_leaf $port $x $y] best best_distance
  set leaf_net [[$best findITerm Y] getNet]
  [$gate findITerm CLK] connect $leaf_net
  # The gate's LVT twin, which has the same footprint and pins, is the fastest
  set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _L]]
  if {$twin eq "NULL"} {
    error "no LVT twin of [[$gate getMaster] getName]"
  }
  $gate swapMaster $twin
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "Macro gate %s for %s/%s on %s, %.1f um from its leaf buffer" [$gate getName] \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_net getName] [expr {double($best_distance) / $dbu}]]
}
puts "Macro clock buffers: $macro_buffers, macro clock gates on leaves: [llength $macro_gates]"

# A gate's clock pin and its wire to the macro load a leaf as much as several registers: a
# BUFx3 leaf with 14 registers and both gates of the tracking RAM gave 70 ps of clock-pin slew
# at TT. A leaf that takes a gate gets at least the drive of the leaf buffers it replaces.
set leaf_min_drive 6
set upsized 0
foreach entry $macro_gates {
  lassign $entry gate iterm port
  set leaf [[[$gate findITerm CLK] getNet] getName]
  set driver [[driver_of [$block findNet $leaf]] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^BUFx(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> drive fast flavour] || $drive >= $leaf_min_drive} continue
  set stronger [[ord::get_db] findMaster BUFx${leaf_min_drive}f_ASAP7_75t_$flavour]
  if {$stronger eq "NULL"} {
    error "no BUFx${leaf_min_drive}f in flavour $flavour for leaf $leaf"
  }
  $driver swapMaster $stronger
  incr upsized
  puts "Leaf buffer [$driver getName] on $leaf: $master to [$stronger getName]"
}
puts "Leaf buffers upsized for macro gates: $upsized"

# A clock whose port still drives registers directly got no tree, so it gets a buffer
set clock_port_buffer BUFx12f_ASAP7_75t_L
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master] || [[[$iterm getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$sinks} {
    puts "Clock $port drives $sinks sinks without a tree, buffered at its port"
    insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer \
      -buffer_name ${port}_root -net_name ${port}_root
  }
}

# SCAN CHAINS IN THE ORDER OF THE TREE
source $flow_dir/scan_reorder.tcl

# A lockup latch is placed between its two flops, away from the leaf of the flop it follows,
# and its clock wire loads that leaf like several registers: on a BUFx3 leaf one reached 62.5 ps
# of clock-pin slew at TT (R55). Its leaf gets the drive of a leaf that takes a macro gate.
set upsized 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set driver [[driver_of [[$inst findITerm CLK] getNet]] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^BUFx(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> drive fast flavour] || $drive >= $leaf_min_drive} continue
  set stronger [[ord::get_db] findMaster BUFx${leaf_min_drive}f_ASAP7_75t_$flavour]
  if {$stronger eq "NULL"} {
    error "no BUFx${leaf_min_drive}f in flavour $flavour for the leaf of [$inst getName]"
  }
  $driver swapMaster $stronger
  incr upsized
  puts "Leaf buffer [$driver getName] of [$inst getName]: $master to [$stronger getName]"
}
puts "Leaf buffers upsized for lockup latches: $upsized"

# Repair must not resize tree cells. It once turned a trunk buffer into a delay cell for hold,
# which put 130 ps of skew on a port register.
set tree_cells {}
set nets [dict keys $clock_nets]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]] || [dict exists $tree_cells $inst]} continue
    dict set tree_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst [dict keys $tree_cells] {
  $inst setDoNotTouch true
}
puts "Tree cells kept from repair: [dict size $tree_cells]"

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean arrival at the registers from now on
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
report_stage "After the tree"
report_clock_skew > ${report}_skew.rpt
report_clock_latency > ${report}_latency.rpt
report_cts -out_file ${report}_tree.rpt

# REPAIR
# The setup and hold margins are kept for the late kit update, whose ECO must close without
# moving macros, pins or the outline. With the chains ordered by position, a 10 ps hold
# margin cost 2,000 delay cells, most of them on scan inputs; with the chains in the order of
# the tree the margin is the 10 ps that the plan keeps for the update.
set setup_margin 50                        ;# at ss
set hold_margin 10                         ;# at ff
repair_design
report_stage "After repair_design"
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
report_stage "After repair_timing"
puts "Repair done after [expr {[clock seconds] - $start}] s"

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage "Clock tree stage"
report_clock_skew
report_clock_latency
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt

# Clock-pin slew at TT, over every register and macro clock pin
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
puts "Worst clock-pin slew at tt: $worst_slew ps at $worst_pin (limit $clock_pin_slew_limit)"
if {$worst_slew > $clock_pin_slew_limit} {
  error "clock-pin slew at tt of $worst_slew ps at $worst_pin is over the limit of $clock_pin_slew_limit ps"
}

write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
puts "Clock tree stage done after [expr {[clock seconds] - $start}] s"
