# A route that does not close stops after a few rounds once its count falls slowly. With a time
# limit it starts again while the starts still gain, and still ends on its own before the limit.
set detailed_route_options {-droute_time_limit 1800}
