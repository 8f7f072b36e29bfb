create_clock -name clk -period 959.6 [get_ports clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]

# clock multiplexers pass clk and reg_clk
set_case_analysis 0 [get_ports test_mode]
# scan_clk is stopped, as the consensus term of the synthesized multiplexers would let the timer see it pass
set_case_analysis 0 [get_ports scan_clk]
# shift enable held low
set_case_analysis 0 [get_ports scan_en]

source [file dirname [info script]]/common.sdc
source [file dirname [info script]]/interface.sdc
