# Spare cells for metal-only ECOs, sourced by flow/place.tcl after global placement and
# before the scan chains are stitched. One group a tile of the spare grid, at the free point
# nearest the tile's centre, none over a macro or its halo. Gate inputs are tied low through
# the group's tie cell, outputs are left open, and gates are dont_touch. The two flops of a
# group are clocked from core_clk, take their data from the tie cell and are stitched into
# the chains like any other flop, so they are not dont_touch; until then their scan inputs
# share the tie of the other flops, since a dont_touch net cannot be rewired.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# KINDS
# The kit has no 2-input mux cell; AO22 with one inverter serves as one
set spare_group {
  inv0  INVx2_ASAP7_75t_R
  inv1  INVx2_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_R
  buf1  BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  mux2  AO22x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock core_clk

# GRID
# Tiles of at most spare_pitch on a side over the core; a tile whose free points all lie
# under macros and their halos gets no group
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
lassign $core_box cx1 cy1 cx2 cy2
set columns [expr {int(ceil(($cx2 - $cx1) / $spare_pitch))}]
set rows [expr {int(ceil(($cy2 - $cy1) / $spare_pitch))}]
set tile_w [expr {($cx2 - $cx1) / $columns}]
set tile_h [expr {($cy2 - $cy1) / $rows}]

# Macros with their halos and a margin for the group's own width
set keep_out {}
set margin [expr {$macro_halo + $spare_clearance}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box yMin]) / $dbu - $margin}] \
    [expr {double([$box xMax]) / $dbu + $margin}] [expr {double([$box yMax]) / $dbu + $margin}]]
}
proc spare_point_free {x y} {
  lassign $::core_box cx1 cy1 cx2 cy2
  if {$x < $cx1 + $::spare_clearance || $x > $cx2 - $::spare_clearance ||
      $y < $cy1 + $::spare_clearance || $y > $cy2 - $::spare_clearance} {
    return 0
  }
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# CELLS
set tie_master [$db findMaster $spare_tie]
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_tie_low]
foreach {kind master} $spare_group {
  if {[$db findMaster $master] eq "NULL"} {
    error "no spare master $master"
  }
}
set groups 0
set spares 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {$cx1 + ($column + 0.5) * $tile_w}]
    set centre_y [expr {$cy1 + ($row + 0.5) * $tile_h}]
    # Free point nearest the centre, on a 1 um raster of the tile
    set best {}
    for {set dx [expr {-$tile_w / 2}]} {$dx <= $tile_w / 2} {set dx [expr {$dx + 1.0}]} {
      for {set dy [expr {-$tile_h / 2}]} {$dy <= $tile_h / 2} {set dy [expr {$dy + 1.0}]} {
        set x [expr {$centre_x + $dx}]
        set y [expr {$centre_y + $dy}]
        if {![spare_point_free $x $y]} continue
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best eq {}} continue
    lassign $best distance x y
    set prefix [format "spare_%02d_%02d" $column $row]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master} $spare_group {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master]} {
          switch -- $pin {
            CLK { $iterm connect $clock_net }
            SE  { $iterm connect $scan_enable }
            SI  { $iterm connect $scan_tie }
            default { $iterm connect $tie_net }
          }
        } else {
          $iterm connect $tie_net
        }
      }
      if {![string match SDFH* $master]} {
        $inst setDoNotTouch 1
      }
      lappend members $inst
      incr spares
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    # The group starts at its point; detailed placement spreads it onto free sites nearby
    foreach inst $members {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    incr groups
  }
}
global_connect
puts [format "Spare cells: %d groups of %d on a grid of %d by %d tiles of %.1f by %.1f um, %d cells and %d tie cells" \
  $groups [expr {[llength $spare_group] / 2}] $columns $rows $tile_w $tile_h $spares $groups]
