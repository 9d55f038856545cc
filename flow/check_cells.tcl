source [file join [file dirname [info script]] settings.tcl]

set final_def $layout_dir/final.def
if {[info exists ::env(P2L_CHECK_DEF)]} {
  set final_def [file normalize $::env(P2L_CHECK_DEF)]
}

# LIMITS
# SLVT share from the specification; the banned cells are those of the late kit update,
# which the frozen design already keeps out
set slvt_limit 0.32
set banned_patterns {XOR2xp5_* XNOR2xp5_* ICGx1_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

set db [odb::dbDatabase_create]
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  odb::read_lef $db $lef
}
set chip [odb::read_def [$db getTech] $final_def]
if {$chip eq "NULL"} {
  error "cannot read $final_def"
}
set block [$chip getBlock]

# COUNT
# Taps, fillers and decaps carry no logic and are left out of the share
set cells 0
set slvt 0
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  foreach pattern $banned_patterns {
    if {[string match $pattern $name]} {
      lappend banned "[$inst getName] ($name)"
    }
  }
}

set failures 0
set share [expr {double($slvt) / $cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL SLVT cells %d of %d (%.1f%%), limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  incr failures
} else {
  puts [format "ok   SLVT cells %d of %d (%.1f%%), limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
if {[llength $banned]} {
  puts "FAIL [llength $banned] cells of the banned kinds, such as [lrange $banned 0 4]"
  incr failures
} else {
  puts "ok   no XOR2xp5, XNOR2xp5, ICGx1 or SLVT sequential cell"
}

if {$failures} {
  puts "check_cells: $failures failed"
  exit 1
}
puts "check_cells: passed"
