# timing repair
# In release 1.0, hold repair on the global routes added 3,081 of the top's 3,842 hold buffers, on scan links and
# register paths whose extracted slack without them was 15 to 32 ps. The top repairs hold after the clock tree on the
# placement and then on the extracted routes in the ECO stage. The router's final hold slack at FF was within 1.3 ps
# of sign-off's at the top in release 1.0, so the ECO repairs every slack under 5 ps to 5 ps; repaired to 10 ps, the
# first layout of the compact outline took 1,480 buffers there.
set route_hold_repair 0
set routed_hold_margin 5
set eco_hold_floor 5

# ports and GDS
# Every input takes a port buffer kept out of repair, and via cells take the design's name, so that the
# partitions' vias keep their own cells in the top's GDS.
set port_buffer_every_input 1
set via_names design
