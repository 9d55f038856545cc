source [file join [file dirname [info script]] settings.tcl]
read_stage 1_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}

# CORE GRID
# Rails on M1 and M2, straps up to M7 and a mesh on M8 and M9, whose straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_straps core M7 $m7_strap
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default vias between these straps break the cut spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m89_cut_pitch

# MACRO GRID
# The macros' supply pins are M4 bars across the whole macro. Their own M5 and M6 straps
# reach up to the core grid's M7, which runs over the macros.
# Its halo is half the rows' halo, so the core straps still reach the last rail beside a macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_straps macros M5 $macro_m5_strap
add_straps macros M6 $m6_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m67_cut_pitch

pdngen

# CHECKS
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
