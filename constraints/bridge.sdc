# IF detector ring bridge

# The bridge passes a request level and an acknowledge level through two-flop synchronizers, with
# command, address and data held stable until the level has crossed. Each reset also crosses into
# the other domain's reset synchronizer. Bound every path between the clocks to one core period,
# well within the two destination cycles that the level takes, and drop their hold checks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
