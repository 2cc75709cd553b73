# Options of laypnr's own detailed router, which the layout flow's routing
# stages add to each detailed_route call (DETAILED_ROUTE_OPTIONS in tools.mk)

# Wires may leave the tracks where that makes room at the spine's mouths, and
# a call that does not close the route starts again while the count falls.
# The time limit only caps a call that keeps gaining.
set detailed_route_options {-spread_off_track -droute_time_limit 1800}
