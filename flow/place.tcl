source [file join [file dirname [info script]] settings.tcl]
read_stage 2_pdn

# Scan enable stays free in the functional constraints, so shift paths are repaired too
set ::env(P2L_SCAN_FREE) 1
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use_cells
pad_widened_cells
set_routing_layers -signal ${signal_layer_min}-${signal_layer_max} -clock ${clock_layer_min}-${signal_layer_max}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $layout_dir/reports
set start [clock seconds]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
write_db $layout_dir/3_1_global.odb
puts "Global placement done after [expr {[clock seconds] - $start}] s"

# SPARE CELLS AND SCAN CHAINS
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# Scan enable reaches every flop, so its tree is counted
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set tree_buffers 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: $tree_buffers buffers, largest fanout $widest"

repair_timing -setup
puts "Repair done after [expr {[clock seconds] - $start}] s"

# New latches and buffers join the supply nets by the rules of the power grid stage
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

# REPORTS
estimate_parasitics -placement
set report $layout_dir/reports/3_place
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > ${report}_paths.rpt
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_electrical.rpt
report_design_area

set block [ord::get_db_block]
set counts {cells 0 taps 0 flops 0 slvt 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
}
puts [format "Placed cells %d (flops %d, SLVT %.1f%%), taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
  [dict get $counts taps] [dict get $counts macros]]

# CONSTRAINT CHECK
# The asynchronous reset pins are bounded by set_max_delay alone, so the timer lists them
# and their synchronizers' first stages as untimed. Anything else stops the flow.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  -no_input_delay -no_output_delay > ${report}_check_setup.rpt
set expected {apb_rst_n core_rst_n {u_apb_reset.meta$_DFF_P_/D} {u_core_reset.meta$_DFF_P_/D}}
set stream [open ${report}_check_setup.rpt]
set unexpected {}
foreach line [split [read $stream] "\n"] {
  set item [string trim $line]
  if {$item eq "" || [string match Warning:* $item]} continue
  if {$item ni $expected} {
    lappend unexpected $item
  }
}
close $stream
if {[llength $unexpected]} {
  error "constraint gaps beyond the reset pins: [lrange $unexpected 0 9]"
}

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v
puts "Placement done after [expr {[clock seconds] - $start}] s"

# CONGESTION
# A global route is taken only to estimate congestion, and is not saved
global_route -allow_congestion -verbose -congestion_report_file ${report}_congestion.rpt
puts "Congestion estimate done after [expr {[clock seconds] - $start}] s"

# STATIC IR ESTIMATE
# Default switching activity and no macro power, so this only flags a weak grid early.
# The kit's RC file leaves out M8 and M9, without which the analysis stops.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net
}
