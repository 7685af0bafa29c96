# CLOCK DOMAIN CROSSINGS
# clk, pclk and tck are asynchronous in functional operation. Every path between two of them ends
# in a two-flop synchronizer or carries data that a synchronized handshake holds stable, so it is
# bounded by one period of the faster clock, and its hold check has no meaning.
set fastest [get_property [get_clocks clk] period]

# APB request, address and write data into the core
set_max_delay $fastest -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# APB acknowledge, read data and the core reset state into the APB slave
set_max_delay $fastest -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# BIST run level from the TAP into its core synchronizer
set_max_delay $fastest -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck and clk are asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done into its TAP synchronizer, and the BIST status that it qualifies
set_max_delay $fastest -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# clk and tck are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# ASYNCHRONOUS RESETS
# Each reset is asserted without a clock and released through its own synchronizer, or, for the
# TAP, while tck is stopped. Each is bounded by one period of clk, the fastest clock.

# Asynchronous core reset input
set_max_delay $fastest -ignore_clock_latency -from [get_ports rst_n]
# released through the core reset synchronizer
set_false_path -hold -from [get_ports rst_n]

# Asynchronous APB reset input
set_max_delay $fastest -ignore_clock_latency -from [get_ports presetn]
# released through the APB reset synchronizer
set_false_path -hold -from [get_ports presetn]

# TAP reset, which also clears the BIST run level
set_max_delay $fastest -ignore_clock_latency -from [get_ports trst_n]
# released while tck is stopped or TMS is high (integration notes, Clocks and resets), when every
# TAP flop's next state equals its reset value
set_false_path -hold -from [get_ports trst_n]
