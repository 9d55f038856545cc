set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Follows a net back through buffers, inverters and clock gates to the port that drives it
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Registers and ports in the data cone of a net, through any gates (a synchronous reset puts
# one in front of many a synchronizer's first stage), a few levels deep
proc data_sources {net} {
  set found {}
  set nets [list $net 0]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    if {$net eq "NULL" || [dict exists $seen $net] || $depth > 6} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list flop [$inst getName]]
      continue
    }
    foreach input [signal_inputs $inst] {
      lappend nets [$input getNet] [expr {$depth + 1}]
    }
  }
  return $found
}

# FLOPS, DOMAINS AND SYNCHRONIZERS
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $scan_clocks} {
    error "flop $name is clocked from '$clock', not from one of $scan_clocks"
  }
  dict set domain $name $clock
  lappend flops $inst
}

# A first stage takes its data from the other clock or from an asynchronous reset pin, as
# does a register that captures a qualified crossing; both count. No chain may end on one or
# pass from one to a lockup latch.
set first_stage {}
foreach inst $flops {
  foreach source [data_sources [[$inst findITerm D] getNet]] {
    lassign $source kind name
    if {($kind eq "port" && $name in $async_reset_ports) ||
        ($kind eq "flop" && [dict get $domain $name] ne [dict get $domain [$inst getName]])} {
      dict set first_stage [$inst getName] 1
    }
  }
}
puts "Scan flops: [llength $flops], synchronizer first stages: [dict size $first_stage]"

# ORDER
# The flops are cut into eight strips of equal count from west to east, one chain a strip.
# Each chain climbs the west half of its strip and comes down the east half, row band by row
# band in a serpentine, so both ends lie near the south edge where the scan pins are.
# The flops of the second clock sit in the middle of the chain, with a lockup latch at each side.
set band_height [expr {8 * 0.27}]
proc location {inst} {
  set box [$inst getBBox]
  list [expr {[$box xCenter] / $::dbu}] [expr {[$box yCenter] / $::dbu}]
}
proc serpentine {insts upward} {
  if {![llength $insts]} {
    return {}
  }
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int(floor($y / $::band_height))}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}
proc u_order {insts} {
  if {![llength $insts]} {
    return {}
  }
  set xs [lsort -real [lmap inst $insts { lindex [location $inst] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $insts {
    if {[lindex [location $inst] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  concat [serpentine $west 1] [serpentine $east 0]
}

set by_x [lmap item [lsort -real -index 0 [lmap inst $flops { list [lindex [location $inst] 0] $inst }]] { lindex $item 1 }]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set strip [lrange $by_x $first $last]
  # Each chain starts and ends on the first clock, which times the scan ports, and the
  # flops of the other clock sit in the middle between two lockup latches
  set by_clock {}
  foreach clock $scan_clocks {
    set members {}
    foreach inst $strip {
      if {[dict get $domain [$inst getName]] eq $clock} {
        lappend members $inst
      }
    }
    dict set by_clock $clock [u_order $members]
  }
  set outer [dict get $by_clock [lindex $scan_clocks 0]]
  set half [expr {[llength $outer] / 2}]
  set order [lrange $outer 0 [expr {$half - 1}]]
  foreach clock [lrange $scan_clocks 1 end] {
    lappend order {*}[dict get $by_clock $clock]
  }
  lappend order {*}[lrange $outer $half end]
  # A synchronizer's first stage may feed only the next flop of its own clock, so it may not
  # stand last in the chain or last before a lockup latch. The nearest earlier flop of the same
  # clock that is not a first stage takes its place.
  for {set i 0} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    set clock [dict get $domain [$inst getName]]
    set next [lindex $order [expr {$i + 1}]]
    if {$next ne "" && [dict get $domain [$next getName]] eq $clock} continue
    if {![dict exists $first_stage [$inst getName]]} continue
    set moved 0
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set candidate [lindex $order $j]
      if {[dict get $domain [$candidate getName]] ne $clock} break
      if {![dict exists $first_stage [$candidate getName]]} {
        set order [linsert [lreplace $order $j $j] $i $candidate]
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "chain $chain has a synchronizer's first stage, [$inst getName], before a change of clock or its end"
    }
  }
  lappend chains $order
}

# STITCH
proc place_between {inst first second} {
  lassign [location $first] x1 y1
  lassign [location $second] x2 y2
  $inst setOrient R0
  $inst setLocation [expr {round(($x1 + $x2) / 2 * $::dbu)}] [expr {round(($y1 + $y2) / 2 * $::dbu)}]
  $inst setPlacementStatus PLACED
}
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The constant that synthesis left on each scan output goes, with any buffers that carried only it
proc clear_driver {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    set upstream [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    if {$upstream eq "NULL" || [llength [$upstream getITerms]] > 1 || [llength [$upstream getBTerms]]} {
      break
    }
    set net $upstream
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]
set lockups 0
set chain_rows {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_net [port_net "scan_in\[$chain\]"]
  lappend chain_rows [list $chain 0 port "scan_in\[$chain\]" - -]
  set previous ""
  set position 1
  foreach inst $order {
    set name [$inst getName]
    set si [$inst findITerm SI]
    $si disconnect
    if {$previous eq ""} {
      $si connect $in_net
    } else {
      set previous_clock [dict get $domain [$previous getName]]
      set from [[$previous findITerm QN] getNet]
      if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_${chain}_[$previous getName]_qn"]
        [$previous findITerm QN] connect $from
      }
      if {$previous_clock ne [dict get $domain $name]} {
        # A latch open while the launching clock is low holds the bit for the other clock
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
        set through [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
        [$latch findITerm D] connect $from
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $through
        place_between $latch $previous $inst
        $si connect $through
        lappend chain_rows [list $chain $position lockup [$latch getName] $lockup_cell $previous_clock]
        incr position
        incr lockups
      } else {
        $si connect $from
      }
    }
    lappend chain_rows [list $chain $position flop $name [[$inst getMaster] getName] [dict get $domain $name]]
    incr position
    set previous $inst
  }

  set out_net [port_net "scan_out\[$chain\]"]
  clear_driver $out_net
  set last_net [[$previous findITerm QN] getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "scan_${chain}_last_qn"]
    [$previous findITerm QN] connect $last_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $out_net
  lassign [location $previous] x y
  $buffer setOrient R0
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend chain_rows [list $chain $position buffer [$buffer getName] $scan_out_buffer -]
  lappend chain_rows [list $chain [incr position] port "scan_out\[$chain\]" - -]
  puts [format "Chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" $chain [llength $order] $chain $chain]
}
puts "Lockup latches: $lockups"

# The tie is left with nothing to drive
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
  }
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $tie_net
}

set chain_out [open $chain_file w]
# Names are written as in the netlist, without the database's escapes
puts $chain_out "# chain position kind instance cell clock"
foreach row $chain_rows {
  puts $chain_out [string map {\\ ""} [join $row " "]]
}
close $chain_out
puts "Chain order written to $chain_file"
