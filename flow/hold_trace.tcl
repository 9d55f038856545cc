# Hold buffers by the path they repair, the scan chains' links across clock gates and leaves,
# and the registers' clock arrivals, on a routed database at one corner a session (with
# several corners loaded the arrivals mix them). Writes a report and a table of links.
#   P2L_TRACE_DB, P2L_TRACE_SPEF, P2L_TRACE_CORNER (SS, TT or FF), P2L_TRACE_REPORT,
#   P2L_TRACE_MODE (func, the default, or shift)
# The tables of links and leaves and the worst hold paths go beside the report (.links.tsv,
# .leaves.tsv, .paths.rpt). The run
# fails if the routed design holds more hold buffers than release 1.4's targets allow, in all
# or on scan-in paths.
set hold_buffer_limit 6000
set scan_hold_buffer_limit 1000
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(P2L_TRACE_CORNER)
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db [file normalize $::env(P2L_TRACE_DB)]
read_spef [file normalize $::env(P2L_TRACE_SPEF)]
set ::clock_tree_built 1
set mode func
if {[info exists ::env(P2L_TRACE_MODE)]} {
  set mode $::env(P2L_TRACE_MODE)
}
read_sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file [file normalize $::env(P2L_TRACE_REPORT)]
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc master_of {inst} {
  [$inst getMaster] getName
}
# Buffers and inverters: repair may put either on a net, and a chain link or a repaired path
# is followed through both
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [master_of $inst]
}
proc is_flop {inst} {
  string match SDFH* [master_of $inst]
}
proc is_lockup {inst} {
  string match DLLx1* [master_of $inst]
}
proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

# Loads reached from a net through buffers: pins of other cells and output ports
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# The source of a net behind buffers: an input port, or the output pin of another cell
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# HOLD BUFFERS BY CLASS
# A hold buffer repairs the paths to the loads it reaches through buffers: a scan input (SI,
# or a lockup latch's D), a macro pin, an output port, or else a functional pin, whose path
# starts at an input port or at a register.
set classes {scan_in 0 macro_input 0 output_port 0 input_port 0 functional 0}
set hold_total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr hold_total
  set kinds {}
  foreach load [loads_through_buffers [[$inst findITerm Y] getNet]] {
    lassign $load kind object
    if {$kind eq "port"} {
      dict set kinds output_port 1
      continue
    }
    set load_inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {([is_flop $load_inst] && $pin eq "SI") || ([is_lockup $load_inst] && $pin eq "D")} {
      dict set kinds scan_in 1
    } elseif {[[$load_inst getMaster] isBlock]} {
      dict set kinds macro_input 1
    } else {
      dict set kinds functional 1
    }
  }
  if {[dict exists $kinds scan_in]} {
    set class scan_in
  } elseif {[dict exists $kinds macro_input]} {
    set class macro_input
  } elseif {[dict exists $kinds output_port]} {
    set class output_port
  } else {
    lassign [source_through_buffers [[$inst findITerm A] getNet]] kind object
    set class [expr {$kind eq "port" ? "input_port" : "functional"}]
  }
  dict incr classes $class
}
say [format "corner %s, mode %s, database %s" $corner $mode $::env(P2L_TRACE_DB)]
say [format "hold buffers: %d" $hold_total]
foreach {class count} $classes {
  say [format "  %-12s %6d" $class $count]
}

# CLOCK LEAVES, GATES AND ARRIVALS
# A register's leaf is the cell that drives its clock pin; its gate is the first clock gate
# above it, or "free" for the free-running tree.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      return [$inst getName]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return none
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}
proc clock_root_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {[string match ICG* [master_of $inst]]} {
      set net [$clock_pin getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}
set leaf_of {}
set gate_of {}
set port_of {}
set root_cache {}
set arrival_of {}
set gate_cache {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] && ![is_lockup $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  set leaf [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
  if {![dict exists $gate_cache $net]} {
    dict set gate_cache $net [clock_gate_of $net]
  }
  if {![dict exists $root_cache $net]} {
    dict set root_cache $net [clock_root_of $net]
  }
  dict set leaf_of $inst $leaf
  dict set port_of $inst [dict get $root_cache $net]
  dict set gate_of $inst [dict get $gate_cache $net]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  dict set arrival_of $inst [expr {$arrival eq "" || $arrival eq "INF" ? "nan" : $arrival}]
}

# Registers' arrivals by clock: spread, and the earliest and latest with their leaves
set by_clock {}
foreach inst [dict keys $arrival_of] {
  if {![is_flop $inst]} continue
  set arrival [dict get $arrival_of $inst]
  if {$arrival eq "nan"} continue
  dict lappend by_clock [dict get $port_of $inst] [list $arrival $inst]
}
foreach clock [dict keys $by_clock] {
  set sorted [lsort -real -index 0 [dict get $by_clock $clock]]
  set values [lmap item $sorted { lindex $item 0 }]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set count [llength $values]
  say [format "clock %s: %d registers, arrival min %.1f mean %.1f max %.1f, spread %.1f ps" $clock $count \
    [lindex $values 0] [expr {$sum / $count}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  foreach {label items} [list earliest [lrange $sorted 0 4] latest [lrange $sorted end-4 end]] {
    foreach item $items {
      lassign $item arrival inst
      set leaf [dict get $leaf_of $inst]
      set leaf_inst [$block findInst $leaf]
      set leaf_master [expr {$leaf_inst eq "NULL" ? "-" : [master_of $leaf_inst]}]
      say [format "  %-8s %7.1f  %s  leaf %s (%s), gate %s" $label $arrival [$inst getName] $leaf $leaf_master [dict get $gate_of $inst]]
    }
  }
}

# Leaves: registers, mean arrival, and what else they drive (a macro clock gate or buffer)
set leaf_rows {}
set leaf_members {}
foreach inst [dict keys $arrival_of] {
  if {![is_flop $inst] || [dict get $arrival_of $inst] eq "nan"} continue
  dict lappend leaf_members [dict get $leaf_of $inst] $inst
}
foreach leaf [dict keys $leaf_members] {
  set members [dict get $leaf_members $leaf]
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [dict get $arrival_of $inst]}]
  }
  set first [lindex $members 0]
  set leaf_inst [$block findInst $leaf]
  set leaf_master [expr {$leaf_inst eq "NULL" ? "-" : [master_of $leaf_inst]}]
  set extra {}
  set net [[$first findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_flop $load] || [is_lockup $load]} continue
    lappend extra [master_of $load]
  }
  lappend leaf_rows [list $leaf $leaf_master [dict get $gate_of $first] [dict get $port_of $first] [llength $members] \
    [format %.1f [expr {$sum / [llength $members]}]] [expr {[llength $extra] ? [join $extra ,] : "-"}]]
}
set stream [open [file rootname $report_file].leaves.tsv w]
puts $stream "leaf\tcell\tgate\tclock\tregisters\tmean_arrival_ps\tother_loads"
foreach row $leaf_rows {
  puts $stream [join $row "\t"]
}
close $stream

# SCAN LINKS
# Each chain is followed from its scan_in port: a link joins a register's QN (or a lockup
# latch's Q) to the next SI (or lockup D) through any buffers.
proc next_in_chain {net} {
  set found {}
  foreach load [loads_through_buffers $net] {
    lassign $load kind object
    if {$kind eq "port"} {
      if {[string match scan_out* $object]} {
        lappend found [list port $object]
      }
      continue
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {([is_flop $inst] && $pin eq "SI") || ([is_lockup $inst] && $pin eq "D")} {
      lappend found [list inst $inst]
    }
  }
  return $found
}
proc hold_buffers_between {from_net to_iterm} {
  set count 0
  set net [$to_iterm getNet]
  for {set depth 0} {$depth < 200 && $net ne $from_net && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
    if {[is_hold_buffer $inst]} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
  return $count
}
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]
}

set link_rows {}
set summary {}
set total_length 0.0
set chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set position 0
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      error "chain $chain at position $position: [llength $next] next elements"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} break
    set inst $object
    set pin [expr {[is_lockup $inst] ? "D" : "SI"}]
    set to_iterm [$inst findITerm $pin]
    if {$previous ne ""} {
      set out [expr {[is_lockup $previous] ? "Q" : "QN"}]
      set from_iterm [$previous findITerm $out]
      lassign [pin_location $from_iterm] x1 y1
      lassign [pin_location $to_iterm] x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set total_length [expr {$total_length + $length}]
      set buffers [hold_buffers_between $net $to_iterm]
      set relation [expr {[dict get $leaf_of $previous] eq [dict get $leaf_of $inst] ? "same_leaf" :
        ([dict get $gate_of $previous] eq [dict get $gate_of $inst] ? "same_gate" : "other_gate")}]
      set launch [dict get $arrival_of $previous]
      set capture [dict get $arrival_of $inst]
      set skew [expr {$launch eq "nan" || $capture eq "nan" ? "nan" : [format %.1f [expr {$capture - $launch}]]}]
      lappend link_rows [list $chain $position [$previous getName] [$inst getName] $relation $skew [format %.2f $length] $buffers]
      dict incr summary "$relation links"
      dict incr summary "$relation buffers" $buffers
      if {$buffers} {
        dict incr summary "$relation repaired"
      }
    }
    set out [expr {[is_lockup $inst] ? "Q" : "QN"}]
    set net [[$inst findITerm $out] getNet]
    set previous $inst
    incr position
  }
  incr chains
}
say [format "scan links in %d chains: %d, pin-to-pin length %.0f um" $chains [llength $link_rows] $total_length]
say [format "  %-11s %7s %9s %9s" relation links repaired buffers]
foreach relation {same_leaf same_gate other_gate} {
  set links [expr {[dict exists $summary "$relation links"] ? [dict get $summary "$relation links"] : 0}]
  set repaired [expr {[dict exists $summary "$relation repaired"] ? [dict get $summary "$relation repaired"] : 0}]
  set buffers [expr {[dict exists $summary "$relation buffers"] ? [dict get $summary "$relation buffers"] : 0}]
  say [format "  %-11s %7d %9d %9d" $relation $links $repaired $buffers]
}

# Repaired links by the capture clock's arrival less the launch clock's, in 5 ps bins
set bins {}
foreach row $link_rows {
  lassign $row chain position from to relation skew length buffers
  if {$skew eq "nan"} continue
  set bin [expr {int(floor($skew / 5.0)) * 5}]
  dict incr bins "$bin links"
  dict incr bins "$bin buffers" $buffers
}
say "links by capture less launch clock arrival (ps): links, hold buffers"
foreach bin [lsort -integer -unique [lmap key [dict keys $bins] { lindex $key 0 }]] {
  say [format "  %5d to %5d  %6d %6d" $bin [expr {$bin + 5}] [dict get $bins "$bin links"] [dict get $bins "$bin buffers"]]
}

# TARGETS
set failed 0
foreach {label count limit} [list "hold buffers" $hold_total $hold_buffer_limit \
                                 "hold buffers on scan-in paths" [dict get $classes scan_in] $scan_hold_buffer_limit] {
  if {$count > $limit} {
    say "FAIL $label: $count, over the target of $limit"
    set failed 1
  } else {
    say "ok   $label: $count, target at most $limit"
  }
}

set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
set stream [open [file rootname $report_file].links.tsv w]
puts $stream "chain\tposition\tlaunch\tcapture\trelation\tskew_ps\tlength_um\thold_buffers"
foreach row $link_rows {
  puts $stream [join $row "\t"]
}
close $stream
# The worst hold paths, one an endpoint, with the clock paths in full
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file rootname $report_file].paths.rpt
puts "wrote $report_file"

if {$failed} {
  error "hold buffers over target"
}
