source [file join [file dirname [info script]] settings.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Scan inputs stay tied low until the chains are stitched after global placement. The tie
# net is marked TIEOFF, so the placer leaves it out instead of pulling every flop to it.
set tie_net [odb::dbNet_create $block scan_tie_low]
$tie_net setSigType TIEOFF
set tie_cell [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie]
[$tie_cell findITerm L] connect $tie_net

# FLOP SWAP
# A flop is rebuilt as its scan twin of the same drive and flavour, with the same name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Nothing may be left that the chains cannot reach
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DH* $name] || [string match DLL* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  error "registers without a scan twin: [lrange $left 0 9]"
}

report_design_area
write_db $layout_dir/1_scan.odb
write_def $layout_dir/1_scan.def
