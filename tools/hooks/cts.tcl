# Clock tree stage: the router's own bounds on skew and slew, and its price of area
lappend tree_options -max_skew $clock_max_skew -max_slew $clock_max_slew
set_opt_config -area_per_period 10
