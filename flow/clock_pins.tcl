# Clock arrival and slew at the macro clock pins against the register clock pins, at one
# corner a session (with several corners loaded the arrivals mix them). Reads a routed
# database and its SPEF; writes one table to stdout and to the report file.
#   P2L_CLOCK_DB, P2L_CLOCK_SPEF, P2L_CLOCK_CORNER (SS, TT or FF), P2L_CLOCK_REPORT
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(P2L_CLOCK_CORNER)
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db [file normalize $::env(P2L_CLOCK_DB)]
read_spef [file normalize $::env(P2L_CLOCK_SPEF)]
set ::clock_tree_built 1
read_sdc $sdc_func

# Late arrival of the rising clock edge (network latency with the late derate) and its slew
proc pin_clock {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]
}

set lines {}
lappend lines [format "corner %s, clock core_clk, rising edge, late arrivals with derates, in ps" $corner]
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macro_arrivals {}
foreach inst [lsort $macros] {
  foreach name {clk wclk rclk} {
    set pin [get_pins -quiet $inst/$name]
    if {$pin eq ""} continue
    lassign [pin_clock $pin] arrival slew
    set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
    lappend macro_arrivals $arrival
    lappend lines [format "  %-40s arrival %6.1f  slew %5.1f  driven by %s" $inst/$name $arrival $slew $driver]
    # A clock gate's enable is timed against the gate's own clock pin
    set gate [file dirname $driver]
    set enable [get_pins -quiet $gate/ENA]
    if {$enable ne ""} {
      lappend lines [format "  %-40s enable setup slack %6.1f  hold slack %6.1f" "" \
        [get_property $enable slack_max] [get_property $enable slack_min]]
    }
  }
}
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] in $macros} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend register_arrivals $arrival
  }
}
proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}
lassign [stats $register_arrivals] low mean high
lappend lines [format "  core_clk register clock pins: %d, arrival min %.1f mean %.1f max %.1f" [llength $register_arrivals] $low $mean $high]
lassign [stats $macro_arrivals] mlow mmean mhigh
lappend lines [format "  macro clock pins: %d, arrival min %.1f mean %.1f max %.1f, mean %+.1f from the registers' mean" \
  [llength $macro_arrivals] $mlow $mmean $mhigh [expr {$mmean - $mean}]]
set text [join $lines \n]
puts $text
set channel [open $::env(P2L_CLOCK_REPORT) w]
puts $channel $text
close $channel
