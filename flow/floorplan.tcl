source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $layout_dir

# DESIGN
read_kit
read_verilog $netlist
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# MEASURED AREA
# Each plain flop is counted as its scan twin, which replaces it right after the floorplan
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}
set placed_area [expr {$cell_area + $scan_area + $macro_area}]
puts [format "Cells %.1f um2, scan flops add %.1f um2 on %d flops, macros %.1f um2" \
  $cell_area $scan_area $flop_count $macro_area]

# CORE AND DIE SIZE
# The outline is frozen, so a change of the netlist moves neither pins nor macros. Utilization
# is only measured here, and judged by the floorplan check.
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
foreach {length step} [list $core_width $site_width $core_height $row_height] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error "core length $length um is off the $step um grid"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um (%.1f um2, utilization %.2f%%), die %.3f x %.3f um (%.3f:1)" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file

# MACROS
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

proc snap {value origin step mode} {
  set steps [expr {($value - $origin) / $step}]
  switch $mode {
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  expr {$origin + $steps * $step}
}
proc snap_x {value mode} { snap $value $::core_llx $::macro_grid_x $mode }
proc snap_y {value mode} { snap $value $::core_lly $::macro_grid_y $mode }

# Instances are found by master and by the unit and wrapper names above them, whatever
# separator synthesis used in the flat names
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set staging [find_macros fakeram_256x64 {(?:^|[./])u_staging[./]u_bank(\d+)(?:[./]|$)}]
set runs [find_macros fakeregfile_128x64 {(?:^|[./])u_sorter[./]u_run(\d+)(?:[./]|$)}]
set tracking [find_macros fakeregfile_64x64 {(?:^|[./])u_validity[./]u_(tracking)(?:[./]|$)}]
if {[dict size $staging] != 8 || [dict size $runs] != 2 || [dict size $tracking] != 1} {
  error "macros not found: [dict size $staging] staging banks, [dict size $runs] run buffers,\
    [dict size $tracking] tracking RAM"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 11} {
  error "the netlist holds $macro_count macros, 11 expected"
}

proc put_macro {inst x y orient} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-40s %-20s %s at %.3f %.3f" $name [[$inst getMaster] getName] $orient $x $y]
}

# Staging banks: two rows of two facing pairs on the north and south edges of the west half.
# The left bank of a pair is mirrored, so both banks' pins face the shared channel.
set bank_master [$db findMaster fakeram_256x64]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set column_x {}
set x [snap_x [expr {$core_llx + $staging_west_clearance}] up]
# Channels round up to stay wide enough for taps, the back-to-back gap rounds down to stay closed
foreach {step mode} [list $staging_channel up [expr {2 * $macro_halo}] down $staging_channel up] {
  lappend column_x $x
  set x [snap_x [expr {$x + $bank_width + $step}] $mode]
}
lappend column_x $x
set north_y [snap_y [expr {$core_ury - $bank_height}] down]
set south_y $core_lly
foreach {bank column orient row_y} [list \
    0 0 MY $north_y  1 1 R0 $north_y  2 2 MY $north_y  3 3 R0 $north_y \
    4 0 MY $south_y  5 1 R0 $south_y  6 2 MY $south_y  7 3 R0 $south_y] {
  put_macro [dict get $staging $bank] [lindex $column_x $column] $row_y $orient
}

# Run buffers face each other across the merge tree, in the east third
set run_master [$db findMaster fakeregfile_128x64]
set run_width [um [$run_master getWidth]]
set run_height [um [$run_master getHeight]]
set run_y [snap_y [expr {$core_lly + $run_centre_fraction * $core_height - $run_height / 2}] nearest]
set run0_x [snap_x [expr {$core_llx + $run_west_fraction * $core_width}] nearest]
set staging_east [expr {[lindex $column_x end] + $bank_width + 2 * $macro_halo + $tap_row_min}]
if {$run0_x < $staging_east} {
  set run0_x [snap_x $staging_east up]
}
set run1_x [snap_x [expr {$run0_x + $run_width + $merge_channel}] up]
put_macro [dict get $runs 0] $run0_x $run_y MY
put_macro [dict get $runs 1] $run1_x $run_y R0

# Tracking RAM in the north-east quarter, pins towards the response port flops on the east edge
set tracking_master [$db findMaster fakeregfile_64x64]
set tracking_width [um [$tracking_master getWidth]]
set tracking_height [um [$tracking_master getHeight]]
set tracking_x [snap_x [expr {$core_urx - $tracking_east_clearance - $tracking_width}] down]
set tracking_y [snap_y [expr {$core_ury - $tracking_top_clearance - $tracking_height}] down]
put_macro [dict get $tracking tracking] $tracking_x $tracking_y MY

# Every row piece beside a macro must be closed by the halos or long enough for a tap
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach first $boxes {
  lassign $first name llx lly urx ury
  if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
    error "macro $name lies outside the core"
  }
  set rows [list [expr {$llx - $core_llx - $macro_halo}] [expr {$core_urx - $urx - $macro_halo}]]
  foreach second $boxes {
    lassign $second other llx2 lly2 urx2 ury2
    if {$other eq $name} continue
    if {$lly2 >= $ury + $macro_halo || $ury2 <= $lly - $macro_halo} continue
    if {$llx2 >= $urx} { lappend rows [expr {$llx2 - $urx - 2 * $macro_halo}] }
  }
  foreach row $rows {
    if {$row > 1e-6 && $row < $tap_row_min} {
      error [format "a row piece of %.2f um beside macro %s would get no tap" $row $name]
    }
  }
}

# PINS
# Every port is placed by hand, so the order along each edge is fixed by the list in the settings
set die_box [$block getDieArea]
proc track_positions {layer_name axis} {
  set layer [[$::db getTech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$axis eq "y"} {
    return [lmap value [$grid getGridY] { um $value }]
  }
  return [lmap value [$grid getGridX] { um $value }]
}
proc nearest_free {positions wanted used} {
  set best {}
  foreach value $positions {
    if {[dict exists $used $value]} continue
    if {$best eq {} || abs($value - $wanted) < abs($best - $wanted)} {
      set best $value
    }
  }
  return $best
}
proc expand_ports {names} {
  set ports {}
  foreach name $names {
    if {[$::block findBTerm $name] ne "NULL"} {
      lappend ports $name
      continue
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits [list $bit [$bterm getName]]
      }
    }
    if {![llength $bits]} {
      error "port $name is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

set die_width_um [um [$die_box dx]]
set die_height_um [um [$die_box dy]]
set placed_ports {}
set pin_rows {}
set used {}
proc put_pin {edge port layer wanted} {
  global used die_width_um die_height_um placed_ports pin_rows
  if {$edge in {west east}} {
    set axis y
  } else {
    set axis x
  }
  if {![dict exists $::track_cache $layer]} {
    dict set ::track_cache $layer [track_positions $layer $axis]
  }
  set position [nearest_free [dict get $::track_cache $layer] $wanted [dict get $used $layer]]
  dict set used $layer $position 1
  switch $edge {
    west { set location [list 0 $position] }
    east { set location [list $die_width_um $position] }
    south { set location [list $position 0] }
    north { set location [list $position $die_height_um] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  lappend placed_ports $port
  lappend pin_rows [list $edge $layer [um [$box xCenter]] [um [$box yCenter]] $port]
}
set track_cache {}
foreach layer {M4 M5 M6 M7} {
  dict set used $layer {}
}

foreach {edge names} $pin_edges {
  set ports [expand_ports $names]
  set layers [dict get $pin_layers $edge]
  set count [llength $ports]
  switch $edge {
    west - east {
      # North to south over the whole edge
      set start [expr {$die_height_um - $pin_corner_clearance}]
      set step [expr {-($die_height_um - 2 * $pin_corner_clearance) / ($count - 1)}]
      set positions {}
      for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {$start + $i * $step}]
      }
    }
    north {
      # APB centred on the edge, relocation port from there to the north-east corner
      set apb [lsearch -all -inline -glob $ports apb_*]
      set apb_start [expr {$die_width_um / 2 - ([llength $apb] - 1) * $apb_pin_step / 2}]
      set positions {}
      for {set i 0} {$i < [llength $apb]} {incr i} {
        lappend positions [expr {$apb_start + $i * $apb_pin_step}]
      }
      set rl_count [expr {$count - [llength $apb]}]
      set rl_start [expr {[lindex $positions end] + 2 * $apb_pin_step}]
      set rl_step [expr {($die_width_um - $pin_corner_clearance - $rl_start) / ($rl_count - 1)}]
      for {set i 0} {$i < $rl_count} {incr i} {
        lappend positions [expr {$rl_start + $i * $rl_step}]
      }
    }
    south {
      set start [expr {$die_width_um / 2 - ($count - 1) * $south_pin_step / 2}]
      set positions {}
      for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {$start + $i * $south_pin_step}]
      }
    }
  }
  foreach port $ports position $positions {
    put_pin $edge $port [lindex $layers [expr {[llength $placed_ports] % 2}]] $position
  }
}

# Every port has exactly one place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without an edge: $unplaced"
}
if {[llength $placed_ports] != [llength [lsort -unique $placed_ports]]} {
  error "a port is listed on more than one edge"
}

set pin_file [open $pin_order_file w]
puts $pin_file "# edge layer x_um y_um port"
foreach row $pin_rows {
  lassign $row edge layer x y port
  puts $pin_file [format "%-5s %s %9.3f %9.3f %s" $edge $layer $x $y $port]
}
close $pin_file
puts "Placed [llength $placed_ports] pins, order written to $pin_order_file"

# TAPS
# Halos cut the rows around the macros, which keeps cells out of them
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT AND SAVE
report_design_area
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
