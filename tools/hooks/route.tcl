# Routing stage: the router's price of area and its time limit for detailed routing
set_opt_config -area_per_period 10
lappend route_options -droute_time_limit $route_time_limit
