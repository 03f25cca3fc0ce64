# Crossings and asynchronous resets

# Bound every path between the core and the fabric clock to one core period
# at speed, in every mode. The request, acknowledge, status and BIST signals
# pass through two-flop synchronizers and the data beside them is held, so
# only the wire delay matters. A hold check has no meaning between the two
# asynchronous clocks.
set crossing_bound 8.51
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The resets assert asynchronously and are released through synchronizers,
# so their ports carry no input delay. Bound the wires to the same period and
# drop the removal and hold checks, which an asynchronous edge can't meet.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
