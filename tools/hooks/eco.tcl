# ECO stage: keep logic and cell places, and pad only the hold ends that miss the margin
# (without it the repair padded 2,357 ends that already met it)
set_opt_config -keep_logic 1
lappend repair_options -skip_remap -skip_cell_moves
lappend hold_options -hold_missed_only
set wiring_check check_wiring
