# Timing ECO options of the place-and-route tool

# Setup repair weighs the slack of each step against the area it adds. At
# the tool's default rate it buffered and resized 1,516 cells of the routed
# top, and hold padding then left +3.5 ps, which sign-off read as -1.1 ps.
# At this rate it keeps to resizing where buffering gains little, the
# routed wiring stays, and sign-off read +9.4 ps (run 33).
set_opt_config -area_per_period 20
