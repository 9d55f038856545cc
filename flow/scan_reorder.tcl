# Scan chains ordered again once the clock tree stands, sourced by flow/cts.tcl before repair.
#
# Ordered by position alone, neighbours on a chain were often under different clock gates,
# and a link between two branches of the tree that part near its root carries the derates of
# both branches: in release 1.3 (R29), 57% of such links needed hold buffers, 4% of the links
# between leaves of one gate, and none of the links inside one leaf. Here each chain follows
# the tree instead. The flops of each clock are listed by a walk of its tree from the root:
# each clock gate's flops, and each group of leaves on one buffer of the free-running tree,
# in one open path, and the groups in the order in which the walk reaches them. The list is
# then cut into eight chains of equal length, each to the scan pins nearest its ends. The
# flops of the second clock sit in the middle of the chain nearest to them, between two
# lockup latches, as at placement. Scan order does not change function.

source [file join [file dirname [info script]] scan_common.tcl]
find_scan_flops

# THE TREES
# A net's children are the register clock pins it drives and the nets below the buffers,
# inverters and clock gates it drives. Lockup latches and macro clock gates bring no flops.
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "CLK"} {
      lappend children [list flop $inst]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend children [list net [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list net [$output getNet]]
        }
      }
    }
  }
  return $children
}

# Each net's subtree, kept in ::subtree: flop count, sums of the flops' places, whether a
# clock gate stands anywhere below the net, and its flops
proc summarize {net} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set gated 0
  set flops {}
  foreach child [tree_children $net] {
    lassign $child kind object
    if {$kind eq "flop"} {
      lassign [location $object] x y
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend flops $object
    } else {
      lassign [summarize $object] n sx sy below members
      if {$n == 0} continue
      incr count $n
      set sum_x [expr {$sum_x + $sx}]
      set sum_y [expr {$sum_y + $sy}]
      lappend flops {*}$members
      set driver [driver_of $object]
      if {$below || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
      }
    }
  }
  dict set ::subtree $net [list $count $sum_x $sum_y $gated $flops]
  list $count $sum_x $sum_y $gated $flops
}

# An open path through points {x y} from the point nearest (sx, sy), its far end free:
# nearest neighbour first, then improved by reversing sections of up to 40 points (2-opt).
# Returns the indices in path order.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc open_path {points sx sy} {
  set count [llength $points]
  if {$count <= 1} {
    return [expr {$count ? {0} : {}}]
  }
  set first 0
  set best_first -1
  set index 0
  foreach point $points {
    set d [distance $point [list $sx $sy]]
    if {$best_first < 0 || $d < $best_first} {
      set first $index
      set best_first $d
    }
    incr index
  }
  set left {}
  for {set index 0} {$index < $count} {incr index} {
    if {$index != $first} {
      lappend left $index
    }
  }
  set order [list $first]
  set here [lindex $points $first]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set position 0
    foreach index $left {
      set d [distance $here [lindex $points $index]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $position
        set best_distance $d
      }
      incr position
    }
    set index [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $index
    set here [lindex $points $index]
  }
  set window 40
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set a [lindex $points [lindex $order [expr {$i - 1}]]]
      set stop [expr {min($count, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j < $stop} {incr j} {
        set b [lindex $points [lindex $order $i]]
        set c [lindex $points [lindex $order $j]]
        if {$j == $count - 1} {
          set gain [expr {[distance $a $b] - [distance $a $c]}]
        } else {
          set d [lindex $points [lindex $order [expr {$j + 1}]]]
          set gain [expr {[distance $a $b] + [distance $c $d] - [distance $a $c] - [distance $b $d]}]
        }
        if {$gain > 1e-6} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $order
}

# The walk of one net's subtree from the cursor. A subtree with no clock gate below its net
# and either a gate or only leaves above its flops is one group, whose flops are walked in
# one open path: links between the leaves of one gate, or between leaves of one buffer,
# part low in the tree and seldom need hold repair (R29: 96 of 2,247 links under one gate).
# Elsewhere the children (flops by their places, subtrees by their centres) are walked in an
# open path. Returns the flops in order and leaves the cursor on the last.
proc is_group {net} {
  lassign [dict get $::subtree $net] count sum_x sum_y gated
  if {$gated} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return 1
  }
  foreach child [tree_children $net] {
    if {[lindex $child 0] eq "net" && [lindex [dict get $::subtree [lindex $child 1]] 0] > 0} {
      foreach grandchild [tree_children [lindex $child 1]] {
        if {[lindex $grandchild 0] eq "net"} {
          return 0
        }
      }
    }
  }
  return 1
}
proc walk {net} {
  if {[is_group $net]} {
    set flops [lindex [dict get $::subtree $net] 4]
    set points [lmap inst $flops { location $inst }]
    set order {}
    foreach index [open_path $points $::cursor_x $::cursor_y] {
      lappend order [lindex $flops $index]
    }
    lassign [lindex $points $index] ::cursor_x ::cursor_y
    return $order
  }
  set items {}
  set points {}
  foreach child [tree_children $net] {
    lassign $child kind object
    if {$kind eq "flop"} {
      lassign [location $object] x y
    } else {
      lassign [dict get $::subtree $object] n sx sy
      if {$n == 0} continue
      set x [expr {$sx / $n}]
      set y [expr {$sy / $n}]
    }
    lappend items [list $kind $object]
    lappend points [list $x $y]
  }
  set order {}
  foreach index [open_path $points $::cursor_x $::cursor_y] {
    lassign [lindex $items $index] kind object
    if {$kind eq "flop"} {
      lappend order $object
      lassign [lindex $points $index] ::cursor_x ::cursor_y
    } else {
      lappend order {*}[walk $object]
    }
  }
  return $order
}

# Each walk starts at the south-west corner of the core, near the first scan pins
set core [$block getCoreArea]
set walks {}
foreach clock $scan_clocks {
  set net [[$block findBTerm $clock] getNet]
  set ::subtree {}
  summarize $net
  set ::cursor_x [expr {double([$core xMin]) / $dbu}]
  set ::cursor_y [expr {double([$core yMin]) / $dbu}]
  dict set walks $clock [walk $net]
}
set walked 0
set seen {}
dict for {clock order} $walks {
  foreach inst $order {
    if {[dict exists $seen $inst]} {
      error "flop [$inst getName] is walked twice"
    }
    dict set seen $inst 1
    if {[domain_of $inst] ne $clock} {
      error "flop [$inst getName] of [domain_of $inst] is on the tree of $clock"
    }
  }
  incr walked [llength $order]
}
if {$walked != [llength $scan_flops]} {
  error "the clock trees reach $walked of [llength $scan_flops] scan flops"
}

# CUT INTO CHAINS
# Chains of equal length within one flop. The first clock's walk is cut into segments in
# order; the segment whose middle lies nearest the second clock's flops takes them in its
# middle, and is cut that much shorter.
set outer [dict get $walks [lindex $scan_clocks 0]]
set inner {}
foreach clock [lrange $scan_clocks 1 end] {
  lappend inner {*}[dict get $walks $clock]
}
set total [expr {[llength $outer] + [llength $inner]}]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count}]
}
proc centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [location $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}
set host 0
if {[llength $inner]} {
  lassign [centre $inner] ix iy
  set best_distance -1
  set start 0
  for {set segment 0} {$segment < $scan_chain_count} {incr segment} {
    set middle [lindex $outer [expr {$start + [lindex $lengths $segment] / 2}]]
    lassign [location $middle] mx my
    set distance [expr {abs($mx - $ix) + abs($my - $iy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set host $segment
      set best_distance $distance
    }
    incr start [lindex $lengths $segment]
  }
}
set segments {}
set start 0
for {set segment 0} {$segment < $scan_chain_count} {incr segment} {
  set count [lindex $lengths $segment]
  if {$segment == $host} {
    incr count -[llength $inner]
  }
  set part [lrange $outer $start [expr {$start + $count - 1}]]
  incr start $count
  if {$segment == $host} {
    set half [expr {[llength $part] / 2}]
    set part [concat [lrange $part 0 [expr {$half - 1}]] $inner [lrange $part $half end]]
  }
  lappend segments $part
}

# Segments go to the chains by the mean place of their two ends, west to east, as the scan
# pins stand on the south edge
set keyed {}
set segment 0
foreach part $segments {
  lassign [location [lindex $part 0]] x1 y1
  lassign [location [lindex $part end]] x2 y2
  lappend keyed [list [expr {($x1 + $x2) / 2}] $segment]
  incr segment
}
set pin_x {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend pin_x [list [$box xCenter] $chain]
}
set chains [lrepeat $scan_chain_count {}]
foreach segment_item [lsort -real -index 0 $keyed] pin_item [lsort -integer -index 0 $pin_x] {
  set chain [lindex $pin_item 1]
  set order [lindex $segments [lindex $segment_item 1]]
  # A chain's scan-in end is the end nearer its scan_in pin
  set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lassign [location [lindex $order 0]] x1 y1
  lassign [location [lindex $order end]] x2 y2
  set px [expr {double([$pin xCenter]) / $dbu}]
  set py [expr {double([$pin yCenter]) / $dbu}]
  if {abs($x2 - $px) + abs($y2 - $py) < abs($x1 - $px) + abs($y1 - $py)} {
    set order [lreverse $order]
  }
  lset chains $chain [keep_first_stages_inside $chain $order]
}

# THE OLD STITCH COMES OUT
# Scan inputs, lockup latches and the scan-out buffers' inputs are disconnected, and any
# buffer or inverter that placement put on a scan net and that now drives nothing goes, with
# its net. Buffers fed by a port, spares and tree cells stay.
set former {}
foreach inst $scan_flops {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    dict set former [$si getNet] 1
    $si disconnect
  }
}
set old_lockups 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set q [[$inst findITerm Q] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      dict set former [$iterm getNet] 1
    }
  }
  odb::dbInst_destroy $inst
  if {$q ne "NULL"} {
    dict unset former $q
    odb::dbNet_destroy $q
  }
  incr old_lockups
}
# A chain ends in the buffers before its scan_out port (the stitch's scan-out buffer, which
# repair may have resized or renamed, and the port's own); the first of them takes the new
# last flop
proc tail_buffer {chain} {
  set net [port_net "scan_out\[$chain\]"]
  set buffer ""
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set buffer $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$buffer eq ""} {
    error "scan_out\[$chain\] is not driven through a buffer"
  }
  return $buffer
}
set out_buffers {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set buffer [tail_buffer $chain]
  set a [$buffer findITerm A]
  if {[$a getNet] ne "NULL"} {
    dict set former [$a getNet] 1
    $a disconnect
  }
  lappend out_buffers $buffer
}
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept 0
set nets [dict keys $former]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[has_loads $net]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set upstream [[lindex [signal_inputs $inst] 0] getNet]
  if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr swept
  if {$upstream ni $nets} {
    lappend nets $upstream
  }
}
puts "Old stitch removed: $old_lockups lockup latches, $swept buffers and inverters on scan nets"

# THE NEW STITCH
# A chain starts where its scan_in port's own buffers end
proc head_net {chain} {
  set net [port_net "scan_in\[$chain\]"]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} break
  }
  return $net
}
set lockups 0
set chain_rows {}
set link_counts {same_leaf 0 same_gate 0 other_gate 0}
set scan_length 0.0
proc clock_leaf {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  expr {$driver eq "" ? "" : [[$driver getInst] getName]}
}
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return free
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[lindex [signal_inputs $cell] 0] getNet]
  }
  return free
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set last [stitch_chain $chain $order [head_net $chain]]
  set buffer [lindex $out_buffers $chain]
  [$buffer findITerm A] connect [qn_net $last $chain]
  lassign [location $last] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  end_chain_rows $chain $buffer
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      lassign [location $previous] x1 y1
      lassign [location $inst] x2 y2
      set scan_length [expr {$scan_length + abs($x2 - $x1) + abs($y2 - $y1)}]
      if {[clock_leaf $previous] eq [clock_leaf $inst]} {
        dict incr link_counts same_leaf
      } elseif {[clock_gate $previous] eq [clock_gate $inst]} {
        dict incr link_counts same_gate
      } else {
        dict incr link_counts other_gate
      }
    }
    set previous $inst
  }
  puts [format "Chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" $chain [llength $order] $chain $chain]
}
puts "Lockup latches: $lockups"
puts [format "Scan links by clock: %d in one leaf, %d under one gate, %d across gates; flop to flop %.0f um" \
  [dict get $link_counts same_leaf] [dict get $link_counts same_gate] [dict get $link_counts other_gate] $scan_length]
write_chain_rows $chain_file
