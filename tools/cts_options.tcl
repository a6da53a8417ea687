# Clock tree options of the place-and-route tool

# OpenROAD's clock_tree_synthesis has no bound on skew and no choice of
# inverters; this tool takes both as options.
set clock_tree_options [list -max_skew $clock_max_skew -no_inverters]
