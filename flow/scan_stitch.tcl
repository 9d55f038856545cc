# Scan chains stitched after global placement, by position: sourced by flow/place.tcl.
# The clock tree stage orders them again once the tree stands (flow/scan_reorder.tcl).
source [file join [file dirname [info script]] scan_common.tcl]
find_scan_flops
set flops $::scan_flops
set domain $::scan_domain

# ORDER
# The flops are cut into eight strips of equal count from west to east, one chain a strip.
# Each chain climbs the west half of its strip and comes down the east half, row band by row
# band in a serpentine, so both ends lie near the south edge where the scan pins are.
# The flops of the second clock sit in the middle of the chain, with a lockup latch at each side.
set band_height [expr {8 * 0.27}]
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
  set order [keep_first_stages_inside $chain $order]
  lappend chains $order
}

# STITCH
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

set buffer_master [$db findMaster $scan_out_buffer]
set lockups 0
set chain_rows {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [stitch_chain $chain $order [port_net "scan_in\[$chain\]"]]

  set out_net [port_net "scan_out\[$chain\]"]
  clear_driver $out_net
  set last_net [qn_net $previous $chain]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $out_net
  lassign [location $previous] x y
  $buffer setOrient R0
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  end_chain_rows $chain $buffer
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

# The clock tree stage writes the final order to $chain_file; this one is the placement's
write_chain_rows $chain_place_file
