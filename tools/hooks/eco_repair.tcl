# The ECO's repairs of setup: its new cells are a few hundred um2 on a die of 50,000, so a near miss of the new
# cones is worth more area than laypnr's default price of period in area gives (on the first ECO layout with
# proved nets, its repair stopped with "further steps gained less than they cost" at -9.6 ps).
set_opt_config -area_per_period 20
