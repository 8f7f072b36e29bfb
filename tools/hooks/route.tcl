# A route that does not close stops after a few rounds once its count falls slowly. With a time
# limit it starts again while the starts still gain, and still ends on its own before the limit.
set detailed_route_options {-droute_time_limit 1800}
# Setup repair by sizing alone, for a level whose settings bar buffering on the global routes: the
# repair's buffering pass added 517 buffers at the top despite -skip_buffering, and its global route
# then overflowed on 188 gcell edges.
set sizing_only_options {-sequence {size swap vt_swap}}
