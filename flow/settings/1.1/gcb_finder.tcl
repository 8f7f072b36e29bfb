set sdc_pattern constraints/1.1/%s/%s.sdc

# timing repair
# With the hold budgets at the ports, the short paths from the input ports that read about 10 ps worse once
# extracted are gone, and one hold buffer a scan link was added on the global routes only to reach a 20 ps margin.
set routed_hold_margin 10

# ports and GDS
# Every input takes a port buffer kept out of repair, and via cells take the design's name, so that the
# partitions' vias keep their own cells in the top's GDS.
set port_buffer_every_input 1
set via_names design
