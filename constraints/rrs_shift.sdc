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
