set sdc_pattern constraints/1.1/%s/%s.sdc

# outline
# Ten steps still hold two 33.6 um macros stacked, and with the tile's area at 52% they give
# the smallest die in which four tiles, the finder and the channels fit a 2:1 outline. The
# macro rows are stacked down from the north edge, so the band below them takes the wires of
# the south pins and none is left empty above.
set outline_height 86.4
set macro_groups {
  {master fakeregfile_128x64 orientation MY west 1.08 rows {stacked 2 3.12} columns 5 pitch 13.392
   order {*acc* *list* *feat*}}
}

# pins
# The tile is wider than in release 1.0 and has no band above its macros, and with the distributor's and the finder's
# buses in the middle of the hub edge their 200 wires ran west to the feature and list columns along the band below
# the macros, which overflowed at its east end. Those buses now take the outer end of the edge, below the columns
# that they feed and nearer the west region, and the test and performance ports the middle.
set pin_groups {
  right  {2 end}  {{bank_data 0 63} {resp_data 0 63} beat_*}
  bottom {2 10}   {bank_addr* bank_valid resp_tag* resp_valid edge_* drain_* drained_* gather_done done_event clk rst_n}
  bottom {12 30}  {{bank_data 64 127} {resp_data 64 127}}
  bottom {32 58}  {mbist_* scan_* perf_*}
  bottom {60 end} {feat_* list_* cnt_* wt_*}
}

# timing repair
# With the hold budgets at the ports, the short paths from the input ports that read about 10 ps worse once
# extracted are gone, and one hold buffer a scan link was added on the global routes only to reach a 20 ps margin.
set routed_hold_margin 10

# ports and GDS
# Every input takes a port buffer kept out of repair, and via cells take the design's name, so that the
# partitions' vias keep their own cells in the top's GDS.
set port_buffer_every_input 1
set via_names design
