source [file join [file dirname [info script]] settings.tcl]

set floorplan_def $layout_dir/1_scan.def
set placed_def $layout_dir/3_place.def
if {[info exists ::env(P2L_CHECK_DEF)]} {
  set placed_def [file normalize $::env(P2L_CHECK_DEF)]
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

proc load_def {path} {
  set db [odb::dbDatabase_create]
  foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} {
    error "cannot read $path"
  }
  return [$chip getBlock]
}
proc um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }
proc box_um {block box} {
  list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]
}
proc core_box {block} {
  set rows [$block getRows]
  set box [[lindex $rows 0] getBBox]
  lassign [box_um $block $box] llx lly urx ury
  foreach row $rows {
    lassign [box_um $block [$row getBBox]] x1 y1 x2 y2
    set llx [expr {min($llx, $x1)}]
    set lly [expr {min($lly, $y1)}]
    set urx [expr {max($urx, $x2)}]
    set ury [expr {max($ury, $y2)}]
  }
  list $llx $lly $urx $ury
}
proc is_tap {master} {
  expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}
}

# UTILIZATION AT THE FLOORPLAN
set block [load_def $floorplan_def]
lassign [core_box $block] llx lly urx ury
set core_area [expr {($urx - $llx) * ($ury - $lly)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
if {abs($utilization - $core_utilization) > 0.015} {
  fail [format "utilization at the floorplan %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
} else {
  pass [format "utilization at the floorplan %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
lassign [box_um $block [$block getDieArea]] die_llx die_lly die_urx die_ury
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
set outline_ok [expr {abs($die_width - $core_width - 2 * $core_margin) < 1e-3 &&
                      abs($die_height - $core_height - 2 * $core_margin) < 1e-3 &&
                      abs($urx - $llx - $core_width) < 1e-3 && abs($ury - $lly - $core_height) < 1e-3}]
set outline [format "die %.3f x %.3f um (%.1f um2, %.3f:1), core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] [expr {$urx - $llx}] [expr {$ury - $lly}]]
if {$outline_ok} {
  pass "$outline, the frozen outline"
} else {
  fail "$outline, frozen core [format %.3f $core_width] x [format %.3f $core_height] um"
}

# PLACED DESIGN
set block [load_def $placed_def]
lassign [core_box $block] llx lly urx ury
lassign [box_um $block [$block getDieArea]] die_llx die_lly die_urx die_ury
set row_height [um $block [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um $block [[[lindex [$block getRows] 0] getSite] getWidth]]

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] != 11} {
  fail "[llength $macros] macros, 11 expected"
}
set bad 0
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box_um $block [$inst getBBox]] x1 y1 x2 y2
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient, only R0 and MY keep its pins on a vertical edge"
    incr bad
  }
  if {$x1 < $llx - 1e-6 || $y1 < $lly - 1e-6 || $x2 > $urx + 1e-6 || $y2 > $ury + 1e-6} {
    fail "macro $name lies outside the core"
    incr bad
  }
  set column [expr {($x1 - $llx) / $site_width}]
  set row [expr {($y1 - $lly) / $row_height}]
  if {abs($column - round($column)) > 1e-3 || abs($row - round($row)) > 1e-3} {
    fail "macro $name is off the placement grid"
    incr bad
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
    incr bad
  }
}
if {!$bad} {
  pass "[llength $macros] macros R0 or MY, inside the core, on the grid and fixed"
}

# KEEP-OUTS
set intruders 0
foreach macro $macros {
  lassign [box_um $block [$macro getBBox]] x1 y1 x2 y2
  set x1 [expr {$x1 - $macro_halo + 1e-6}]
  set y1 [expr {$y1 - $macro_halo + 1e-6}]
  set x2 [expr {$x2 + $macro_halo - 1e-6}]
  set y2 [expr {$y2 + $macro_halo - 1e-6}]
  foreach inst $cells {
    lassign [box_um $block [$inst getBBox]] cx1 cy1 cx2 cy2
    if {$cx2 > $x1 && $cx1 < $x2 && $cy2 > $y1 && $cy1 < $y2} {
      if {$intruders < 5} {
        fail "cell [$inst getName] lies within $macro_halo um of macro [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "no cell within $macro_halo um of a macro"
}

# PIN SIDES
set bad 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    incr bad
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  lassign [box_um $block $pin_box] x1 y1 x2 y2
  set edge ""
  if {$x1 <= $die_llx + 1e-3} { set edge west }
  if {$x2 >= $die_urx - 1e-3} { set edge east }
  if {$y1 <= $die_lly + 1e-3} { set edge south }
  if {$y2 >= $die_ury - 1e-3} { set edge north }
  set wanted ""
  foreach {prefix side} $pin_prefix_edges {
    if {[string match ${prefix}* $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no edge in the settings"
    incr bad
  } elseif {$edge ne $wanted} {
    fail "port $name is on the '$edge' edge, not $wanted"
    incr bad
  } elseif {$layer ni [dict get $pin_layers $edge]} {
    fail "port $name is on $layer, not on [dict get $pin_layers $edge]"
    incr bad
  } elseif {[string match rl_* $name] && $x1 < ($die_llx + $die_urx) / 2} {
    fail "port $name is not on the east half of the north edge"
    incr bad
  }
}
if {!$bad} {
  pass "signal ports on their edges and layers"
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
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
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
# The next element of a chain: a scan input, a lockup latch or a scan output, reached through
# repair buffers and inverters only
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DH)} $master]} {
    fail "[$inst getName] ($master) is a flop without scan"
  }
}
set lengths {}
set bad 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    incr bad
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clock ""
  set latched 0
  set last ""
  while 1 {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after $length flops ([llength $next] successors)"
      incr bad
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $item"
        incr bad
      }
      break
    }
    if {$kind eq "lockup"} {
      set latched 1
      set net [[$item findITerm Q] getNet]
      continue
    }
    set name [$item getName]
    if {[dict get $flops $name]} {
      fail "flop $name is on more than one chain"
      incr bad
      break
    }
    dict set flops $name 1
    set flop_clock [clock_port [[$item findITerm CLK] getNet]]
    if {$clock ne "" && $flop_clock ne $clock && !$latched} {
      fail "chain $chain passes from $clock to $flop_clock at $name without a lockup latch"
      incr bad
    }
    set clock $flop_clock
    set latched 0
    set last $item
    incr length
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained 0
dict for {name seen} $flops {
  if {!$seen} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained of [dict size $flops] scan flops are on no chain"
} elseif {!$bad} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "chain lengths $lengths differ by $spread"
  } else {
    pass "$scan_chain_count chains of $lengths flops hold all [dict size $flops] scan flops"
  }
}

# SPARE CELLS
# Groups named spare_COLUMN_ROW_KIND by flow/spares.tcl: about 0.9% of the placed cells,
# every kind in every group, none over a macro or its halo, gate inputs on the group's tie
# cell, flops clocked from core_clk, no cell of the late kit update's ban, and every placed
# cell within reach of a group
set spare_reach 24.0
set spare_share {0.008 0.012}
set spare_kinds {inv0 inv1 buf0 buf1 nand2 nor2 aoi21 oai21 xor2 mux2 flop0 flop1}
set groups {}
set placed 0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [box_um $block [$inst getBBox]] x1 y1 x2 y2
    lappend macro_boxes [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
      [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
    continue
  }
  if {[is_tap $master] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr placed
  if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} [$inst getName] -> column row kind]} {
    dict set groups "$column $row" $kind $inst
  }
}
set spare_count 0
set spare_faults {}
set centres {}

# A metal revision lists the spares it used (P2L_SPARES_USED, second column): those must have
# left their tie cell on every input, and every other spare must still be on it
set spares_used {}
if {[info exists ::env(P2L_SPARES_USED)]} {
  set stream [open [file normalize $::env(P2L_SPARES_USED)]]
  foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
    dict set spares_used [lindex [split $line ,] 1] 0
  }
  close $stream
}
dict for {tile members} $groups {
  set missing {}
  foreach kind [concat tie $spare_kinds] {
    if {![dict exists $members $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    lappend spare_faults "group $tile lacks $missing"
  }
  set sx 0.0
  set sy 0.0
  set tie_net ""
  if {[dict exists $members tie]} {
    set tie [dict get $members tie]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      lappend spare_faults "group $tile has [[$tie getMaster] getName] for its tie cell"
    }
    set tie_net [[$tie findITerm L] getNet]
  }
  dict for {kind inst} $members {
    set name [[$inst getMaster] getName]
    lassign [box_um $block [$inst getBBox]] x1 y1 x2 y2
    set sx [expr {$sx + ($x1 + $x2) / 2}]
    set sy [expr {$sy + ($y1 + $y2) / 2}]
    foreach box $macro_boxes {
      lassign $box m1 n1 m2 n2
      if {$x1 < $m2 && $x2 > $m1 && $y1 < $n2 && $y2 > $n1} {
        lappend spare_faults "[$inst getName] lies over a macro or its halo"
      }
    }
    foreach pattern [concat $widened_masters {ICGx1_* SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL}] {
      if {[string match $pattern $name]} {
        lappend spare_faults "[$inst getName] is $name, which the late kit update bans"
      }
    }
    if {$kind eq "tie"} continue
    incr spare_count
    set used [dict exists $spares_used [$inst getName]]
    if {$used} {
      dict set spares_used [$inst getName] 1
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[string match SDFH* $name] && $pin in {CLK SE SI}} continue
      if {$used && ($net eq "NULL" || $net eq $tie_net)} {
        lappend spare_faults "[$inst getName]/$pin is used but still on its group's tie cell or open"
      } elseif {!$used && ($net eq "NULL" || $net ne $tie_net)} {
        lappend spare_faults "[$inst getName]/$pin is not on its group's tie cell"
      }
    }
    if {[string match SDFH* $name]} {
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      if {$clock ne "core_clk"} {
        lappend spare_faults "[$inst getName] is clocked from '$clock', not core_clk"
      }
    }
  }
  set size [dict size $members]
  lappend centres [list [expr {$sx / $size}] [expr {$sy / $size}]]
}
set share [expr {$placed ? double($spare_count) / $placed : 0.0}]
lassign $spare_share low high
if {$share < $low || $share > $high} {
  fail [format "%d spare cells in %d groups, %.2f%% of %d placed cells, outside %.1f%% to %.1f%%" \
    $spare_count [dict size $groups] [expr {100 * $share}] $placed [expr {100 * $low}] [expr {100 * $high}]]
} elseif {[llength $spare_faults]} {
  fail "[llength $spare_faults] faults of the spare cells, such as [lrange $spare_faults 0 2]"
} else {
  pass [format "%d spare cells in %d groups, %.2f%% of %d placed cells, every kind in every group, inputs tied, flops on core_clk" \
    $spare_count [dict size $groups] [expr {100 * $share}] $placed]
}
dict for {spare found} $spares_used {
  if {!$found} {
    fail "used spare $spare is not a spare of the layout"
  }
}
if {[dict size $spares_used]} {
  pass [format "%d spares used by the metal revision, %d left" [dict size $spares_used] \
    [expr {$spare_count - [dict size $spares_used]}]]
}
# Reach: the distance from each placed cell to the nearest group's centre
set farthest 0.0
set far_cell ""
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap $master] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    lassign [box_um $block [$inst getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_cell [$inst getName]
    }
  }
}
if {![llength $centres]} {
  fail "no spare group for any placed cell to reach"
} elseif {$farthest > $spare_reach} {
  fail [format "a placed cell lies %.1f um from the nearest spare group (%s), reach %.0f um" $farthest $far_cell $spare_reach]
} else {
  pass [format "every placed cell within %.1f um of a spare group, reach %.0f um" $farthest $spare_reach]
}

# ROUTING LAYERS
set tech [[$block getDataBase] getTech]
set top [[$tech findLayer $signal_layer_max] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
if {$top > $limit} {
  fail "signal routing reaches $signal_layer_max, above M7"
} elseif {[lsort $power_only_layers] ne {M8 M9}} {
  fail "power-only layers are $power_only_layers, not M8 and M9"
} else {
  pass "signal routing on $signal_layer_min to $signal_layer_max, M8 and M9 for power"
}
set bad 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
        incr bad
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $power_only_layers} {
        fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
        incr bad
      }
    }
  }
}
if {!$bad} {
  pass "no signal pin or special wire above M7"
}

# FROZEN DESIGN
# An ECO keeps the frozen outline, macro placement and pins, shape by shape
proc layout_facts {block} {
  set facts [list die [box_um $block [$block getDieArea]] core [core_box $block]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend facts "macro [$inst getName]" [list {*}[box_um $block [$inst getBBox]] [$inst getOrient]]
    }
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_um $block $box]]
      }
    }
    lappend facts "pin [$bterm getName]" [lsort $shapes]
  }
  return $facts
}
if {[info exists ::env(P2L_FROZEN_DEF)]} {
  set frozen_def [file normalize $::env(P2L_FROZEN_DEF)]
  set frozen [layout_facts [load_def $frozen_def]]
  set now [layout_facts $block]
  set differences {}
  dict for {key value} $frozen {
    if {![dict exists $now $key]} {
      lappend differences "$key is missing"
    } elseif {[dict get $now $key] ne $value} {
      lappend differences "$key was $value, now [dict get $now $key]"
    }
  }
  dict for {key value} $now {
    if {![dict exists $frozen $key]} {
      lappend differences "$key is new"
    }
  }
  set counts [format "outline, %d macros and %d ports" \
    [llength [lsearch -all [dict keys $frozen] "macro *"]] [llength [lsearch -all [dict keys $frozen] "pin *"]]]
  if {[llength $differences]} {
    fail "[llength $differences] differences from [file tail $frozen_def] in $counts, such as [lrange $differences 0 2]"
  } else {
    pass "$counts as in [file tail $frozen_def]"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
