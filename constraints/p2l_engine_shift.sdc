# Times in ps, capacitances in fF

# CLOCKS
# Both clocks come from the tester at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Shift holds scan_en high through every cycle of the load
set_case_analysis 1 [get_ports scan_en]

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

# CORE CLOCK PORTS
set core_inputs [p2l_ports {fb_* mc_* rl_* scan_*} input]
set core_outputs [p2l_ports {fb_* mc_* rl_* scan_*} output]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB CLOCK PORTS
set apb_inputs [p2l_ports apb_p* input]
set apb_outputs [p2l_ports apb_* output]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins and enter through reset synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK CROSSINGS
# Functional crossings end in synchronizers or held data. Scan paths between the clocks
# pass a lockup latch, which holds the data for half a cycle, so hold is met by structure.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
