# minimum outside delays
# Each is the least that the top adds on any pin of the group in release 1.0, over its flat timing at FF and its
# timing on the partitions' views at SS and FF, less 15 ps and rounded down to 5 ps. Groups whose least is under
# 15 ps keep 0.
set_input_delay {*}$outside -min 20 [get_ports {mbist_en mbist_start}]
set_input_delay {*}$outside -min 10 [get_ports rst_n]
set_input_delay {*}$outside -min 5 [get_ports {scan_in[*]}]

set_output_delay {*}$outside -min 5 [get_ports load_credit]
