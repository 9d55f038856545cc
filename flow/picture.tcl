source [file join [file dirname [info script]] settings.tcl]

# The stage to draw and the picture's name may be given in the environment
set stage 3_place
if {[info exists ::env(P2L_PICTURE_STAGE)]} {
  set stage $::env(P2L_PICTURE_STAGE)
}
set picture $layout_dir/$stage.png
if {[info exists ::env(P2L_PICTURE)]} {
  set picture [file normalize $::env(P2L_PICTURE)]
}

foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/$stage.def

# The supply grid hides the cells. Its wires and pins are dropped from this session only, since the
# display settings cannot be changed without a window.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
# A close-up may keep the wiring of listed nets alone, one name a line in P2L_PICTURE_NETS
if {[info exists ::env(P2L_PICTURE_NETS)]} {
  set channel [open $::env(P2L_PICTURE_NETS)]
  set kept [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getName] in $kept} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Microns a pixel: 0.1 for inspection, coarser for the README
set resolution 0.1
if {[info exists ::env(P2L_PICTURE_RESOLUTION)]} {
  set resolution $::env(P2L_PICTURE_RESOLUTION)
}
set area {}
if {[info exists ::env(P2L_PICTURE_AREA)]} {
  set area [list -area $::env(P2L_PICTURE_AREA)]
}
save_image -resolution $resolution {*}$area $picture
puts "wrote $picture"
