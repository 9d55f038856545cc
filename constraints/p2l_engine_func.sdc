# Times in ps, capacitances in fF

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Capture is timed with the functional clocks, so scan_en only needs a value in shift mode.
# The layout flow sets P2L_SCAN_FREE to leave it free and repair scan paths too.
if {![info exists ::env(P2L_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# PORT GROUPS
proc p2l_ports {pattern direction} {
  set found {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# FLASH BACK-END, WEST
set_input_delay {*}$core_outside -max 450 [p2l_ports fb_* input]
set_input_delay {*}$core_outside -min 0 [p2l_ports fb_* input]
set_output_delay {*}$core_outside -max 450 [p2l_ports fb_* output]
set_output_delay {*}$core_outside -min 0 [p2l_ports fb_* output]

# MAP CACHE, EAST
set_input_delay {*}$core_outside -max 650 [p2l_ports mc_* input]
set_input_delay {*}$core_outside -min 0 [p2l_ports mc_* input]
set_output_delay {*}$core_outside -max 650 [p2l_ports mc_* output]
set_output_delay {*}$core_outside -min 0 [p2l_ports mc_* output]

# RELOCATION, NORTH
set_input_delay {*}$core_outside -max 500 [p2l_ports rl_* input]
set_input_delay {*}$core_outside -min 0 [p2l_ports rl_* input]
set_output_delay {*}$core_outside -max 500 [p2l_ports rl_* output]
set_output_delay {*}$core_outside -min 0 [p2l_ports rl_* output]

# APB, NORTH
set_input_delay {*}$apb_outside -max 2000 [p2l_ports apb_p* input]
set_input_delay {*}$apb_outside -min 0 [p2l_ports apb_p* input]
set_output_delay {*}$apb_outside -max 2000 [p2l_ports apb_* output]
set_output_delay {*}$apb_outside -min 0 [p2l_ports apb_* output]

# SCAN, SOUTH
set_input_delay {*}$core_outside -max 300 [p2l_ports scan_* input]
set_input_delay {*}$core_outside -min 0 [p2l_ports scan_* input]
set_output_delay {*}$core_outside -max 300 [p2l_ports scan_* output]
set_output_delay {*}$core_outside -min 0 [p2l_ports scan_* output]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins and enter through reset synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK CROSSINGS
# Every path between the clocks ends in a two-flop synchronizer or in data held stable
# by a toggle handshake, so only its length is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
