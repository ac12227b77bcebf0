# RESETS
# rst_n and reg_rst_n only reach the asynchronous pins of their reset synchronisers, which
# release on their own clock. The assertion is bounded to one core period to keep the reset
# wires short, and has no removal check because the ports have no phase relation to the clocks.
set_input_delay {*}$clk_arrival 0 [get_ports rst_n]
set_input_delay {*}$reg_clk_arrival 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT CROSSING
# The request level enters the core and the acknowledge level returns through the first stage
# of a two-flop synchroniser. The stage is bounded to one core period and has no hold check,
# because clk and reg_clk are asynchronous. The core-side stage also has a synchronous reset,
# whose own path stays timed in clk.
set request_input [get_pins {*u_request_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_input
set_false_path -hold -from [get_clocks reg_clk] -to $request_input
set acknowledge_input [get_pins {*u_acknowledge_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_input
set_false_path -hold -from [get_clocks clk] -to $acknowledge_input

# The held write bit, address and data are loaded before the request level rises and stay
# until the acknowledge has fallen, so the core samples them at least two core cycles after
# they settle. One core period bounds them and no hold check applies.
set held_request [get_pins {*.hold_we*/CLK *.hold_addr*/CLK *.hold_wdata*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# The core read data is stable while the acknowledge level is high, and the port loads it
# only after that level has passed its synchroniser. Bounded and without hold like the above.
set read_data [get_pins {*.reg_rdata*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $read_data
set_false_path -hold -from [get_clocks clk] -to $read_data
