# partition crossings, for flat timing only
# Read after kudu_edf.func.sdc when both levels are timed as one design. Flat timing then sees the intake
# crossings from core_clk into each partition's pipe_clk domain, which the partition's own constraints
# bound. The top's constraints leave them out, because at the top no such path exists outside the
# partitions and the exception would match nothing.
for {set port 0} {$port < 8} {incr port} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pipe_clk_$port]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pipe_clk_$port]
}
