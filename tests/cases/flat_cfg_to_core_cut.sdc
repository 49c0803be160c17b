# cuts every path from cfg_clk to core_clk, so that flat timing has no crossing to report in that direction
set_false_path -from [get_clocks cfg_clk] -to [get_clocks core_clk]
