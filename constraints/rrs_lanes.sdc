# BUSY-RETURN PORT
# Centre-aligned DDR: data is valid from 1.6 ns before to 1.6 ns after each rx_fclk edge at the pins.
set busy_inputs [get_ports {rx_frame rx_data[*]}]

set_input_delay -clock rx_fclk -max 4.6375 $busy_inputs
set_input_delay -clock rx_fclk -min 1.6 $busy_inputs
set_input_delay -clock rx_fclk -clock_fall -max 4.6375 -add_delay $busy_inputs
set_input_delay -clock rx_fclk -clock_fall -min 1.6 -add_delay $busy_inputs

# REQUEST PORT
# Each lane must switch within 0.4 ns of the falling edge of tx_fclk, half a period before it rises.
set request_outputs [get_ports {tx_frame tx_data[*]}]

# The window is a switching window around one edge, so its late bound lies before the edge and its
# early bound after it: -min lies over -max on purpose, and the timer's warning that this may
# flatter slacks does not apply, as setup and hold are both taken against that one edge below.
set_output_delay -clock tx_fclk -clock_fall -max -0.4 $request_outputs
set_output_delay -clock tx_fclk -clock_fall -min 0.4 $request_outputs

# The lanes and the falling edge of tx_fclk leave on the same core_clk edge, so setup and hold are
# both checked against that one edge instead of the next one. The testbench asserts that the lanes
# change only at the falling edges of tx_fclk and never at its rising edges.
set_multicycle_path -setup 0 -from [get_clocks core_clk] -to $request_outputs
# Hold against the same edge as setup, the second half of the window above.
set_multicycle_path -hold -1 -from [get_clocks core_clk] -to $request_outputs
