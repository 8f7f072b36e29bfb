# timing repair
# In release 1.0, hold repair on the global routes added 3,081 of the top's 3,842 hold buffers, on scan links and
# register paths whose extracted slack without them was 15 to 32 ps. The top repairs hold after the clock tree on the
# placement and then on the extracted routes in the ECO stage, which repairs every hold slack under the 10 ps margin,
# as sign-off's extraction may read a few ps less than the router's.
set route_hold_repair 0
set eco_hold_floor 10
