source [file join [file dirname [info script]] settings.tcl]

set final_def $layout_dir/final.def
if {[info exists ::env(P2L_CHECK_DEF)]} {
  set final_def [file normalize $::env(P2L_CHECK_DEF)]
}

# LIMITS
# SLVT share from the specification. The banned cells are those of the late kit update,
# as written by flow/kit_update.py: the frozen design, closed on the kit as installed, may
# hold them and the check counts them by kind; the ECO's layout (P2L_BANNED_MUST_GO) may not.
set slvt_limit 0.32
set banned_allowed [expr {![info exists ::env(P2L_BANNED_MUST_GO)]}]
set banned_file $root_dir/build/kit/banned_cells.txt
if {[info exists ::env(P2L_BANNED_CELLS)]} {
  set banned_file [file normalize $::env(P2L_BANNED_CELLS)]
}
if {![file exists $banned_file]} {
  puts "FAIL no banned cell list $banned_file"
  exit 1
}
set stream [open $banned_file]
set banned_cells [read $stream]
close $stream
if {[llength $banned_cells] == 0} {
  puts "FAIL the banned cell list $banned_file is empty"
  exit 1
}
foreach name $banned_cells {
  set is_banned($name) 1
}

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
set banned_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[info exists is_banned($name)]} {
    lappend banned "[$inst getName] ($name)"
    dict incr banned_kinds $name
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
foreach kind [lsort [dict keys $banned_kinds]] {
  puts [format "     %-28s %d" $kind [dict get $banned_kinds $kind]]
}
if {[llength $banned] && $banned_allowed} {
  puts "ok   [llength $banned] instances of the [llength $banned_cells] banned cells in $banned_file, allowed before the late kit update"
} elseif {[llength $banned]} {
  puts "FAIL [llength $banned] instances of the [llength $banned_cells] banned cells in $banned_file, such as [lrange $banned 0 4]"
  incr failures
} else {
  puts "ok   0 instances of the [llength $banned_cells] banned cells in $banned_file"
}

if {$failures} {
  puts "check_cells: $failures failed"
  exit 1
}
puts "check_cells: passed"
