# ============================================================================
# crossings.sdc   APB and core clock crossings
# ============================================================================

# Request, acknowledge and held data between pclk and clk pass through
# synchronizers or are qualified by them. Each direction keeps a bound of one
# functional core cycle so that the bits of a held word arrive together, and
# has no hold check because the clocks are asynchronous.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
