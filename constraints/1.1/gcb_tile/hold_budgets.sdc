# minimum outside delays at the ports
# Each is the top's earliest arrival at the group's pins in flat timing at FF (release 1.0's layout, the early derate
# and the hold uncertainty applied) less 15 ps, rounded down to 5 ps. Outputs whose measured minimum is negative keep 0,
# as the top's own registers there are clocked late against the tile and the top holds those paths itself.
set_input_delay {*}$outside -min 115 [get_ports {drained_valid drained_event}]
set_input_delay {*}$outside -min 95 [get_ports {drain_valid drain_addr[*]}]
set_input_delay {*}$outside -min 90 [get_ports bank_valid]
set_input_delay {*}$outside -min 75 [get_ports resp_valid]
set_input_delay {*}$outside -min 60 [get_ports {resp_tag[*] edge_credit[*]}]
set_input_delay {*}$outside -min 55 [get_ports {resp_data[*] bank_addr[*]}]
set_input_delay {*}$outside -min 45 [get_ports {wt_*}]
set_input_delay {*}$outside -min 35 [get_ports {list_*}]
set_input_delay {*}$outside -min 30 [get_ports {mbist_en mbist_start}]
set_input_delay {*}$outside -min 25 [get_ports {feat_*}]
set_input_delay {*}$outside -min 20 [get_ports rst_n]
set_input_delay {*}$outside -min 10 [get_ports {cnt_*}]

set_output_delay {*}$outside -min 70 [get_ports done_event]
set_output_delay {*}$outside -min 25 [get_ports {bank_data[*]}]
set_output_delay {*}$outside -min 20 [get_ports gather_done]
set_output_delay {*}$outside -min 15 [get_ports {edge_valid edge_bank[*] edge_addr[*] edge_tag[*]}]
