# Procedures of the scan chains, shared by the stitch at placement (flow/scan_stitch.tcl)
# and the reorder after the clock tree (flow/scan_reorder.tcl): the scan flops, their clocks
# and synchronizer first stages, the lockup-latch and first-stage rules, the stitch itself and
# the chain list.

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
proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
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
# one in front of many a synchronizer's first stage), six gates deep; buffers and inverters
# that repair put in do not count towards the depth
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
    if {[is_scan_flop $inst]} {
      lappend found [list flop [$inst getName]]
      continue
    }
    set step [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] ? 0 : 1}]
    foreach input [signal_inputs $inst] {
      lappend nets [$input getNet] [expr {$depth + $step}]
    }
  }
  return $found
}

# FLOPS, DOMAINS AND SYNCHRONIZERS
# Sets ::scan_flops (instances), ::scan_domain (name to clock port) and ::first_stage (names).
# A first stage takes its data from the other clock or from an asynchronous reset pin, as
# does a register that captures a qualified crossing; both count. No chain may end on one or
# pass from one to a lockup latch.
proc find_scan_flops {} {
  set ::scan_flops {}
  set ::scan_domain {}
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} continue
    set name [$inst getName]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $::scan_clocks} {
      error "flop $name is clocked from '$clock', not from one of $::scan_clocks"
    }
    dict set ::scan_domain $name $clock
    lappend ::scan_flops $inst
  }
  set ::first_stage {}
  foreach inst $::scan_flops {
    foreach source [data_sources [[$inst findITerm D] getNet]] {
      lassign $source kind name
      if {($kind eq "port" && $name in $::async_reset_ports) ||
          ($kind eq "flop" && [dict get $::scan_domain $name] ne [dict get $::scan_domain [$inst getName]])} {
        dict set ::first_stage [$inst getName] 1
      }
    }
  }
  puts "Scan flops: [llength $::scan_flops], synchronizer first stages: [dict size $::first_stage]"
}
proc domain_of {inst} {
  dict get $::scan_domain [$inst getName]
}

# A synchronizer's first stage may feed only the next flop of its own clock, so it may not
# stand last in the chain or last before a lockup latch. The nearest earlier flop of the same
# clock that is not a first stage takes its place. Returns the order.
proc keep_first_stages_inside {chain order} {
  for {set i 0} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    set clock [domain_of $inst]
    set next [lindex $order [expr {$i + 1}]]
    if {$next ne "" && [domain_of $next] eq $clock} continue
    if {![dict exists $::first_stage [$inst getName]]} continue
    set moved 0
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set candidate [lindex $order $j]
      if {[domain_of $candidate] ne $clock} break
      if {![dict exists $::first_stage [$candidate getName]]} {
        set order [linsert [lreplace $order $j $j] $i $candidate]
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "chain $chain has a synchronizer's first stage, [$inst getName], before a change of clock or its end"
    }
  }
  return $order
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]
}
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
proc qn_net {inst tag} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_${tag}_[$inst getName]_qn"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# STITCH OF ONE CHAIN
# Connects the scan inputs of the flops in order from in_net, with a lockup latch wherever the
# clock changes, and returns the last flop; appends the chain's rows to ::chain_rows. A latch
# open while the launching clock is low holds the bit for the other clock.
proc stitch_chain {chain order in_net} {
  set lockup_master [$::db findMaster $::lockup_cell]
  lappend ::chain_rows [list $chain 0 port "scan_in\[$chain\]" - -]
  set previous ""
  set position 1
  foreach inst $order {
    set name [$inst getName]
    set si [$inst findITerm SI]
    $si disconnect
    if {$previous eq ""} {
      $si connect $in_net
    } else {
      set previous_clock [domain_of $previous]
      set from [qn_net $previous $chain]
      if {$previous_clock ne [domain_of $inst]} {
        set latch [odb::dbInst_create $::block $lockup_master "scan_lockup_${chain}_$position"]
        set through [odb::dbNet_create $::block "scan_lockup_${chain}_${position}_q"]
        [$latch findITerm D] connect $from
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $through
        place_between $latch $previous $inst
        $si connect $through
        lappend ::chain_rows [list $chain $position lockup [$latch getName] $::lockup_cell $previous_clock]
        incr position
        incr ::lockups
      } else {
        $si connect $from
      }
    }
    lappend ::chain_rows [list $chain $position flop $name [[$inst getMaster] getName] [domain_of $inst]]
    incr position
    set previous $inst
  }
  return $previous
}

# The rows of a chain's end: its scan-out buffer and port
proc end_chain_rows {chain buffer} {
  set position [expr {[lindex $::chain_rows end 1] + 1}]
  lappend ::chain_rows [list $chain $position buffer [$buffer getName] [[$buffer getMaster] getName] -]
  lappend ::chain_rows [list $chain [incr position] port "scan_out\[$chain\]" - -]
}

# Names are written as in the netlist, without the database's escapes
proc write_chain_rows {path} {
  set stream [open $path w]
  puts $stream "# chain position kind instance cell clock"
  foreach row $::chain_rows {
    puts $stream [string map {\\ ""} [join $row " "]]
  }
  close $stream
  puts "Chain order written to $path"
}
