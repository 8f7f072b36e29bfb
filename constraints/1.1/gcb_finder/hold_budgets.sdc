# minimum outside delays at the ports
# Each is the top's earliest arrival at the group's pins in flat timing at FF (release 1.0's layout, the early derate
# and the hold uncertainty applied) less 15 ps, rounded down to 5 ps. Outputs whose measured minimum is negative keep 0,
# as the top's own registers there are clocked late against the finder and the top holds those paths itself.
set_input_delay {*}$outside -min 35 [get_ports {mbist_en mbist_start}]
set_input_delay {*}$outside -min 25 [get_ports rst_n]
set_input_delay {*}$outside -min 15 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 5 [get_ports {hit_*}]

set_output_delay {*}$outside -min 5 [get_ports load_credit]
