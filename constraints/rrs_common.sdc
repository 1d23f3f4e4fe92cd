# FORWARDED CLOCK
# tx_fclk is core_clk inverted and gated in the request transmitter, timed at its pin. Its source
# is the inverter's input on the lanes' clock leaf, so that the timer takes each edge through the
# clock gate's clock pin and never through the reset synchronizer that drives its enable. The
# gate's own setup and hold checks time that enable against the falling edge of core_clk.
create_generated_clock -name tx_fclk -master_clock core_clk -source [get_pins u_req_tx.launch.fclk_invert/A] \
  -divide_by 1 -invert [get_ports tx_fclk]

# MARGINS
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# The SRAM views ask 0.04 ns on their address and mask pins, which no cell drives. The layout reads
# a copy without that limit, and this limit holds those pins instead.
set_max_transition 0.75 [current_design]

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

source /opt/signoff/sdc.tcl

# ACCEPT PORT
set core_outside [at_mean_arrival core_clk]
set accept_inputs [get_ports {acc_valid acc_data[*]}]
set accept_outputs [get_ports {acc_ready throttle}]

set_input_delay {*}$core_outside -max 5.6 $accept_inputs
set_input_delay {*}$core_outside -min 0.0 $accept_inputs
set_output_delay {*}$core_outside -max 6.2 $accept_outputs
set_output_delay {*}$core_outside -min 0.0 $accept_outputs

# RING PORT
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# SCAN PORTS
# Chains 0 to 7 shift on core_clk, chain 8 on rx_fclk and chain 9 on ring_clk. Each scan port has
# 20% of its clock period outside, because falling-edge flops lead the chains and leave half a period.
set scan_core [at_mean_arrival core_clk]
set scan_rx [at_mean_arrival rx_fclk]
set scan_ring [at_mean_arrival ring_clk]

set_input_delay {*}$scan_core -max [expr {0.2 * $core_period}] [get_ports scan_en]
set_input_delay {*}$scan_core -min 0.0 [get_ports scan_en]

for {set chain 0} {$chain < 10} {incr chain} {
  if {$chain < 8} {
    set outside $scan_core
    set budget [expr {0.2 * $core_period}]
  } elseif {$chain == 8} {
    set outside $scan_rx
    set budget [expr {0.2 * $rx_period}]
  } else {
    set outside $scan_ring
    set budget [expr {0.2 * $ring_period}]
  }
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
set reset_inputs [get_ports {core_rst_n rx_rst_n ring_rst_n}]

set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock rx_fclk 0.0 [get_ports rx_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# Each reset is asserted asynchronously and released through a two-flop synchronizer of its own
# clock, and reaches other clocks only through two-flop synchronizers, so its paths get a bound of
# one core period instead of a clock relation.
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
# A reset pin has no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# FRAME FIFO
# The Gray pointers cross through two-flop synchronizers and the words are read only after the
# synchronized pointer shows them, so each path between rx_fclk and core_clk is bounded to one
# rx_fclk period, which keeps the pointer bits within one write and the words ahead of their pointer.
set_max_delay -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk] $rx_period
# Held data and synchronizers have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
# The read pointer and the synchronized core reset return to rx_fclk through two-flop synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk] $rx_period
# Synchronizer inputs have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]

# RING HANDSHAKE
# The request toggle and the ring side's clear and answer flags cross through two-flop
# synchronizers, and the request bytes are held until the toggle is answered, so each path from
# ring_clk to core_clk is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# Held data and synchronizers have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge toggle and the core side's clear and answer flags cross back through two-flop
# synchronizers, and the reply is held until the ring side has taken it, so each path from
# core_clk to ring_clk is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# Held data and synchronizers have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
