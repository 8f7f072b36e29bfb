create_clock -name clk -period 959.6 [get_ports clk]

# shift enable held low
set_case_analysis 0 [get_ports scan_en]

# The memory-test enable's register changes two cycles before anything acts on it: it rises with the partition
# idle and the collar's start one cycle behind it, and falls while the partition is held in reset. Its fanout is
# therefore a multicycle path of two cycles, and make mbist-mcp checks that a change seen one cycle late alters
# nothing.
set_multicycle_path 2 -setup -from [get_cells {mbist_en_q$*}]
set_multicycle_path 1 -hold -from [get_cells {mbist_en_q$*}]

source [file dirname [info script]]/interface.sdc
