# setup shares
# The top's side of the feature write reaches 639.4 ps and that of beat_valid, which selects the collector's merge of
# 192 bits, 722.1 ps, so their outside share is raised and the tile closes against the rest.
set_input_delay {*}$outside -max [expr {0.69 * $period}] [get_ports {feat_*}]
set_output_delay {*}$outside -max [expr {0.77 * $period}] [get_ports beat_valid]

# minimum outside delays
# Each is the least that the top adds on any pin of the group in release 1.0, over its flat timing at FF and its
# timing on the partitions' views at SS and FF, less 15 ps and rounded down to 5 ps. Groups whose least is under
# 15 ps keep 0.
set_input_delay {*}$outside -min 90 [get_ports {drain_valid drain_addr[*] drained_valid drained_event}]
set_input_delay {*}$outside -min 55 [get_ports {bank_valid bank_addr[*]}]
set_input_delay {*}$outside -min 60 [get_ports {edge_credit[*]}]
set_input_delay {*}$outside -min 50 [get_ports {resp_valid resp_tag[*] resp_data[*]}]
set_input_delay {*}$outside -min 45 [get_ports {wt_*}]
set_input_delay {*}$outside -min 35 [get_ports {list_*}]
set_input_delay {*}$outside -min 30 [get_ports {mbist_en mbist_start}]
set_input_delay {*}$outside -min 25 [get_ports {feat_*}]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
set_input_delay {*}$outside -min 10 [get_ports {cnt_*}]

set_output_delay {*}$outside -min 25 [get_ports {bank_data[*]}]
set_output_delay {*}$outside -min 20 [get_ports {gather_done done_event}]
set_output_delay {*}$outside -min 15 [get_ports {edge_valid edge_bank[*] edge_addr[*] edge_tag[*]}]
