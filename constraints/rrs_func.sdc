# CLOCKS
set core_period 12.475
set rx_period 12.475
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_fclk -period $rx_period [get_ports rx_fclk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Functional mode runs with the scan enable low, which closes every scan mux and clock gate test input.
set_case_analysis 0 [get_ports scan_en]

source constraints/rrs_common.sdc
source constraints/rrs_lanes.sdc
