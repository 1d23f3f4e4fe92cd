# CLOCKS
set core_period 50.0
set rx_period 50.0
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_fclk -period $rx_period [get_ports rx_fclk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Shift mode holds the scan enable high, so every chain shifts, every clock gate is open and each
# synchronized reset is taken from its pin.
set_case_analysis 1 [get_ports scan_en]

source constraints/rrs_common.sdc

# LANES IN SHIFT
# The capture and lane flops shift with their chains, so both lane groups are held to plain budgets
# from the mean clock arrival instead of the pin windows of the functional mode.
set rx_outside [at_mean_arrival rx_fclk]
set_input_delay {*}$rx_outside -max 4.6375 [get_ports {rx_frame rx_data[*]}]
set_input_delay {*}$rx_outside -min 1.6 [get_ports {rx_frame rx_data[*]}]
set_output_delay {*}$core_outside -max 6.2 [get_ports {tx_frame tx_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tx_frame tx_data[*]}]
