source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# One corner a session: with several corners loaded the fast view would take the slow
# clock-to-output delays
set corner SS
if {[info exists ::env(P2L_VIEW_CORNER)]} {
  set corner $::env(P2L_VIEW_CORNER)
}
set view_dir $root_dir/build/views
file mkdir $view_dir

foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef

# CONSTRAINTS FOR THE VIEWS
# The driving cell of the ports is left out, because write_timing_model would count it
# into every arc and the chip's own drivers take its place
set source [open $sdc_func]
set text [read $source]
close $source
set stream [open $view_dir/p2l_engine_views.sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $stream $line
  }
}
close $stream
set ::clock_tree_built 1
read_sdc $view_dir/p2l_engine_views.sdc

# TIMING VIEW
write_timing_model -library_name p2l_engine_[string tolower $corner] $view_dir/p2l_engine_[string tolower $corner].lib
puts "wrote $view_dir/p2l_engine_[string tolower $corner].lib"

# ABSTRACT, NETLIST AND CONSTRAINTS
# Written once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/p2l_engine.lef
  write_verilog $view_dir/p2l_engine.v
  file copy -force $layout_dir/final.spef $view_dir/p2l_engine.spef
  file copy -force $layout_dir/final.gds $view_dir/p2l_engine.gds
  file copy -force $sdc_func $view_dir/p2l_engine_func.sdc
  file copy -force $sdc_shift $view_dir/p2l_engine_shift.sdc
  file copy -force $pin_order_file $view_dir/p2l_engine.pins
}
