source constraints/rrs_func.sdc

# The layout reads the functional constraints with the scan enable free, so that placement and
# repair also see the shift paths and fix their hold at the fast corner.
unset_case_analysis [get_ports scan_en]

# The router's timer infers a clock-gating check on the tx_fclk gate, which times the enable against
# the same two edges as the data checks, and which the multicycle pair of the gate would put a full
# period late (-11.4 ns of hold at the slow corner). The layout keeps that check alone, and the
# sign-off's modes keep the data checks and the pair.
unset_data_check -fall_from [get_pins $fclk_gate/A] -rise_to [get_pins $fclk_gate/B_N] -setup
unset_data_check -rise_from [get_pins $fclk_gate/A] -rise_to [get_pins $fclk_gate/B_N] -hold
unset_path_exceptions -setup -through [get_pins $fclk_gate/B_N]
unset_path_exceptions -hold -through [get_pins $fclk_gate/B_N]
