# ECO stage: keep logic and cell places, and pad only the hold ends that miss the margin
# (without it the repair padded 2,357 ends that already met it)
set_opt_config -keep_logic 1
lappend repair_options -skip_remap -skip_cell_moves
lappend hold_options -hold_missed_only
set wiring_check check_wiring

# Nets named by check_wiring's fault lines, such as "Loop net7080 M2 (27.837, 89.055)"
proc wiring_fault_nets {} {
  with_output_to_variable text { check_wiring }
  set nets {}
  foreach {line net} [regexp -all -inline -line {^[A-Z][a-z ]+ (\S+) [MV]\d+ \(} $text] {
    lappend nets $net
  }
  lsort -unique $nets
}
